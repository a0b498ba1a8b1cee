Allocation hold against the store rate
======================================

Runs ``hold-1`` and ``hold-2``: the ``workload`` run of the testbench on the
sources of ``make eco-sources``, in the four-state simulator and in the
sign-off bench. Both are RTL runs, so no layout figure applies.

Cause
-----

With the hold alone (``hold-1``), stores were held in 142 cycles of the
20,000-cycle window and the store rate fell below its goal of 57.6 GB/s::

   FIGURE store_gbps 57.197
   store waits 151 cycles, probe waits 0 cycles, 22236 cycles

A count of free entries per cycle showed why. The ``workload`` run leaves
``SB_WATERMARK`` at its reset value of 32, so eviction starts at 32 of the 40
entries, and the base level of ``SB_ENTRIES`` − 4 never acts. An allocation
reaches ``evict_level`` three cycles later, and the first line picked frees
its entry five cycles after that. The occupancy therefore rose up to 38
before eviction caught up, and every held store was decided at an occupancy
of 36 or 37. Eviction itself kept pace once it ran: an entry left in 11,393
of the 11,569 cycles in which eviction was wanted.

Fix
---

``hold-2`` lowers the fixed eviction level to ``SB_ENTRIES`` − 12, so that
eviction starts with twelve entries free at the latest and up to seven
allocations in the loop still leave five free. Levels of 8 and 10 to 14
below ``SB_ENTRIES`` were tried on seeds 7 to 18. A level of 8 acts as the
base does at this watermark and held stores in 1,572 cycles in all. Levels
of 10 to 14 held them in 13 to 35 cycles, the fewest at 12. The held stores that remain come from cycles in which the
packer could not take the line picked for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ``hold-1``
     - ``hold-2``
   * - eviction level
     - ``SB_ENTRIES`` − 4
     - ``SB_ENTRIES`` − 4
     - ``SB_ENTRIES`` − 12
   * - ``store_gbps``, default seed
     - 57.606
     - 57.197
     - 57.606
   * - held cycles in the window
     - none
     - 142
     - none
   * - ``store_gbps``, seeds 7 to 18
     - 57.597 to 57.606
     - 57.162 to 57.272
     - 57.577 to 57.606
   * - ``cold_gbps`` (sign-off bench)
     - 54.514
     - not run
     - 54.533

The sign-off bench on ``hold-2`` with the promotion fence passed 11 of its 12
runs. The ``registers`` run failed as expected, because it writes all ones to
``CTRL`` and still expects bit 4 to read 0. The seeds other than the default
were run in the four-state simulator only, and no layout of the ECO revision
was timed.
