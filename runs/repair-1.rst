Repair round 1
==============

Seven faults were found on the ECO revision at commit ``366e0d2``, each in RTL
or constraints that the base revision shares. They were mended together, and
both revisions were laid out again from synthesis: the base by ``make gds``,
and the ECO revision by both late changes and the setup stage on that base's
routed database, as before. No script or patch of an earlier ECO became
unused, so none was retired.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Tests (fail at ``366e0d2``, pass after the repair)
   * - A probe that waits at its lookup and a later store to its line stop
       each other, and the block stops accepting (commit ``dc20f35``)
     - Store numbers are four bits and compared modulo 16, and more than
       seven stores could be numbered behind a waiting probe. ``st_ready``
       now falls once six stores have been accepted behind a probe at its
       lookup, so every compared number lies within seven of the probe's.
     - ``probe_wait_stores``, ``probe_wait_traffic``
   * - A full line of a hot page is sent into the packer on a false
       slot-search hit, and its frame's demotion overtakes it (``4010881``)
     - The destination choice tested the packed-copy row first. A full line
       of a hot page now goes to its frame whatever the search answers, so
       the packer never holds a line that a frame can send east.
     - ``false_hit_flush``, ``false_hit_sweep``
   * - A second flush write ends the flush too early, and a flush under
       traffic never ends (``9c59f85``)
     - The drain step waited for an empty packer and east queue and ignored
       entries marked by a later write. A flush now waits for what it sent,
       and a write during a flush runs it again.
     - ``flush_twice``, ``flush_under_traffic``
   * - The open sector is not closed at once when every entry is barred by
       a packed copy (``653f2e8``)
     - The barred test needed every entry marked at once, which entries
       between their pick and *C* prevented. It now leaves those out.
     - ``barred_flush``, ``barred_sweep``, ECO ``hold_barred``
   * - A stale status word after both resets (``bed0e30``)
     - ``status_request`` and ``status_snapshot`` had no reset. A fabric reset
       now drops the word requested before it.
     - ``first_status``, and the first status read of every run
   * - Store rate of a stream that the buffer cannot absorb
     - Not repaired. The packer takes every full cold line that it can, each
       sector adds eight header beats, and the east port idles while sector
       beats and single lines take turns, so the stream costs more than one
       east beat a store. A repair in which the packer declines a line while
       the east port is busy, queued lines go ahead of sector beats unless
       something waits for the sector, and a page query that hits the open
       sector closes it, reached 57.606 GB/s on both streams and both
       revisions in simulation after this layout was built. It is not in the
       design, because it needs another layout and sign-off.
     - ``cold_stream`` measures it (``cold_gbps``)
   * - ``scan_en`` was timed in no sign-off mode (``6720830``)
     - ``shift`` no longer holds ``scan_en``, so sign-off times it into every
       ``SE`` pin at the shift period. ``make report-scan-enable`` reports its
       tree.
     - sign-off ``slack`` in ``shift``

The bench now runs the workload at the seeds 7 to 18, one in each run,
ahead of the other tests. Its build had grown to one simulator routine of
about 170,000 lines, which took over 15 minutes to compile, so each test now
runs in a process of its own (commit ``0a6258b``) and the build takes about
two minutes.

Bench of commit ``0a6258b`` (``signoff run --only bench``), both revisions
16 of 16 items:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - ``store_gbps``, seeds 7 to 18
     - 57.597 (seed 7, 3 cycles with ``st_ready`` low) to 57.606
     - 57.542 (seed 8, 16 cycles) to 57.606
   * - ``cold_gbps`` (random masks, full lines)
     - 53.562 (54.495, 53.562)
     - 53.568
   * - simulation time of the twelve runs
     - 37.7 s
     - 48.6 s, over the 40 s that the sign-off command asks for

Layout
------

Run ``repair-1`` is ``make gds`` at 8 threads on commit ``5937cda`` with an
empty build folder, with setup repaired to a margin of 12 ps as trial
``margin-12`` did. ``repair-1-eco`` is ``make eco-synth eco-layout`` on that
base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``repair-1``
   * - Cells after synthesis
     - 97,039
     - 96,777
   * - Placed cells, final (base, ECO revision)
     - 127,160 and 127,458
     - 127,571 and 127,784
   * - Placed WNS at SS
     - +54.4 ps
     - −22.3 ps
   * - Global-route overflow, before and after repair
     - 6 and 14 gcells
     - 7 and 10 gcells
   * - ``clk`` registers at SS, tree stage
     - 382.2 to 430.6 ps
     - 413.7 to 456.1 ps
   * - ``clk`` registers at SS, routed
     - 422.7 to 484.9 ps (62.2 ps)
     - 471.8 to 539.1 ps (67.3 ps)
   * - Final report, setup at SS and hold at FF (base)
     - +9.3 and +3.3 ps
     - +25.7 and +3.6 ps
   * - ECO: cells added, moved or removed
     - 300, 0.039%
     - 214, 0.006%

The tree stage now clocks the registers about 31 ps later than in release
1.1, and the routed spread grew from 62.2 to 67.3 ps. The cause was not
looked into in this round. The ECO changes add 132 cells for the allocation
hold and 37 for the fence (with 39 repair and 33 hold buffers), and the setup
stage resizes 10 cells and shifts 7, which the ``[frozen]`` list of the ECO
revision now names.

Sign-off
--------

``signoff-9`` is ``make signoff-base`` at 8 threads in the checkout of commit
``e938ff2`` on the layout of ``repair-1``, with the sign-off command's
``--record``. Its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1556 s
   PASS  ir           2 of 2 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 2096 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  routing      5 of 5 items passed, 2625 s
   PASS  exceptions   3 of 3 items passed, 4112 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN wcb (not signed off): 27 passed; open: goals

Setup at SS is +23.7 ps (``mq_ready`` to ``u_egress.eg_miss_ready``), hold
at FF +3.6 ps, power 216.7 mW at TT, and the worst rail drops 1.47%. The
run took 69 minutes, of which the audit of the exceptions took about 37 in
each mode, run side by side. Of the project's own checks,
``check-clock`` fails (67.1 ps against 60), and the scan shift, the
four-state check, the floorplan and cell checks and the views pass.
``make report-scan-enable`` gives the ``scan_en`` tree 114.6 to 1,636.7 ps
at SS and 57.5 to 814.0 ps at FF, 1,767 cells of 3 to 22 stages.

The mutants left two survivors: the one in the store buffer that
``make mutant-proof`` proves equivalent, and bit 13 of ``rg_fill_timeout``
inverted, which no test depended on once the barred-entry close stopped the
flushes from waiting for the fill timeout. ``fill_timeout`` was added for it
after this run. It packs a lone line with ``FILL_TIMEOUT`` at 300 and
requires it at the back end 300 to 700 cycles later (401 on main, and a
scratch copy with the value 8,492 fails it). Run ``mut-ft``
(``signoff run --only mutants`` at commit ``f782adb``) still reports the
mutant as a survivor, and the mutated model gives 401 cycles too, so the
mutant does not reach the time-out that the test measures. The cause was not
found, and the mutant has no killing test.

``diag-store-7`` ran the workload at seed 7 in a scratch copy of the bench
that printed the store buffer's decision signals around the three cycles in
which ``st_ready`` fell. In two of them the store buffer held 38 of its 40
entries and no entry was free for the head store, and in the third the head
store waited a cycle behind a probe of its line.

A flush written in the very cycle in which a running flush ends is dropped.
It was seen in a scratch simulation after this layout was built, and stands
as an open item, because its one-term repair needs another layout.

``signoff-eco-7`` is ``make signoff-eco`` in the same checkout at commit
``f782adb``, with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 582 s
   PASS  slack        36 of 36 items passed, 1178 s
   PASS  routing      5 of 5 items passed, 2846 s
   OPEN  goals        2 of 5 items passed, 0 s
   SIGNOFF OPEN wcb_eco (not signed off): 28 passed; open: goals
   SCAN PASS: 17 chains, 1663 shifts
   PASS 214 cells added, 0.006% of instances moved or removed

Setup at SS is +24.1 ps, hold at FF +3.6 ps, power 216.8 mW and the worst
rail drop 1.47%. ``make equivalence-eco`` gave EQUIVALENT in 45 s, and the
views pass ``check-views``. The open goals are the three store-rate limits:
57.580 GB/s in the run that gives power, 57.542 at seed 8, where the
allocation hold holds stores, and 53.568 on the cold stream.
``make mutant-proof`` and ``make mutant-proof-eco`` were not run in this
round.
