Whole sign-off of route-8, stopped after its hold failure
========================================================

Run ``signoff-4``: ``make signoff`` at commit ``e6ab9ab``, which rebuilt the
layout of run ``route-8`` from the floorplan (flow of commit ``4ed192b``) and
started ``signoff run signoff/wcb.toml -j 12 --record --out
build/signoff/wcb``. The run was stopped at 4,109 s, once its verdict could
no longer pass, so that the fix could have a whole run (``signoff-5``); the
checks that had not ended then (exceptions, clocks, constrained, sdc, goals)
and the project's own checks did not report, and ``--record`` wrote nothing.

What it reported
----------------

::

    PASS  lock, size, design, structure, placement, bench (16 items), grid, coverage,
          crossings, equiv, gatesim (24 items), lvs, macros, mutants, rtl,
          electrical (13 items), parasitics, corners, power, drc, routing
    FAIL  slack        34 of 36 items passed, 1851 s
            fail hold/func/FF: -0.011056 ns (at least 0), u_store_buffer.g_tag[29].tag_q[30]$_DFF_P_/QN
                 to u_store_buffer.next_addr[30]$_DFF_P_/D; 149 of 55337 endpoints miss, by 0.6357 ns in all
            fail hold/shift/FF: -0.011056 ns (at least 0), the same path; 149 of 55338 endpoints miss
    FAIL  ir           2 of 3 items passed, 3070 s
            fail pending/drop/VSS: nothing fails under the pending row wcb:ir:drop/VSS: remove the row

The M7 straps over the regfiles and the remap SRAM closed the static IR drop:
VSS 1.35% (9.5 mV) and VDD 1.15% (8.0 mV), from the analysis logs of this run,
against 3.26% and 2.51% in ``signoff-3``. The pending row of the drop was
removed. Setup passed in both modes at every corner; the worst was +15.5 ps at
SS in ``func`` (``mq_ready`` to ``u_egress.eg_miss_ready``).

Hold at FF
----------

The flow's own timing of the same database had +10.0 ps of hold at FF. With
sign-off's parasitics read in place of its own extraction, the layout tool
found the same -11.0 ps on the same path (trial ``pathcmp``): the difference
lies in the parasitics, not in the timer. The capture clock of that path runs
through two long tree wires, where the stage delays were 55.2 and 49.0 ps on
the layout tool's extraction and 67.7 and 55.1 ps on OpenROAD's, on which
sign-off times. Setting the cut layers' resistance before the layout tool's
extraction changed nothing (trial ``viacheck``).

Fix: a hold stage after the ECO stage (commit ``0d4f586``) extracts the
database with OpenROAD, delays the short path of every input with less than
3 ps of hold at FF by BUFx2 cells, at the end where its setup allows, else
upstream where the short path runs apart from the long one, in rounds, routes
them, and extracts and times the result again. On the ECO database of
``route-8``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Buffers
     - Hold at FF after (ps)
   * - ``h1``
     - margin 2 ps, buffers at the end or left where its setup is short
     - 221 (4 ends left at first)
     - +1.0
   * - ``h2``
     - margin 4 ps, one round, upstream pins allowed
     - 285
     - -3.5: one short path of an end delayed, its parallel paths from the
       other entries still short
   * - ``h3``
     - margin 3 ps, rounds until no end is under the margin
     - 257 (245 inputs, two rounds)
     - +2.9

Figures are the layout tool's timing on OpenROAD's extraction, with the
constraints read after the parasitics; ``h3`` became the flow.

Not run
-------

The audit of the exceptions, the clock and constraint checks, the goals and
the project's own checks; they run in ``signoff-5``.
