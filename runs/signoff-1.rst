Whole sign-off of route-2
=========================

Run ``signoff-1``: ``signoff run signoff/wcb.toml -j 12 --record`` on the
database of run ``route-2`` (flow of commit ``bf3a1ea``, RTL of commit
``711644a``), with the configuration of commit ``cdc0479``, every check in the
``func`` and ``shift`` modes at SS, TT and FF. An earlier start on 2 and then 6
cores was stopped, because its DRC of 219 windows of 10 um would have taken
hours; it had found the unread AHB inputs, which the configuration now lists.

Verdict
-------

The run ends in SIGNOFF FAIL. These checks failed, each with the cause that
the reports show:

.. list-table::
   :header-rows: 1

   * - Check, item
     - Figure
     - Cause
   * - ``drc``, ``rule/M7.W.2``
     - 34 markers
     - the grid stacked vias from M6 to M8 along the whole overlap of the two
       straps, which left M7 shapes 513 um long
   * - ``drc``, ``rule/V6.S.1-2-3``
     - 43,982 markers
     - V6 cuts of the same stacks 34 nm apart, against 45 nm
   * - ``ir``, ``drop/VSS``
     - 5.20%, 36.4 mV at ``u_store_buffer.g_lane[0]`` (VDD 2.31%)
     - each regfile met two M5 straps of each net; the four mirrored ones
       dropped most
   * - ``electrical``, ``port_buffers``
     - 36 ports
     - inputs into nearby gates and registers and outputs from a gate, which
       repair had not buffered
   * - ``slack``, ``hold/shift/SS``, ``TT``, ``FF``
     - −210.1, −172.0, −151.6 ps, 33 to 34 ends
     - the crossings from ``hclk`` to ``clk`` were left unbounded in the shift
       constraints, so the timer held them as synchronous
   * - ``exceptions``, ``paths``
     - 2 of 15 exceptions
     - the bound and the hold exception from ``clk`` to ``hclk`` in the shift
       constraints match no path, because ``scan_en`` is held at 1 there

Everything else passed, 23 checks: lock, size, design, structure (with the
unread inputs listed), bench (16 items), coverage, mutants, gatesim (24 items
on the synthesized and the final netlist), equiv, rtl, crossings, placement,
macros, grid, routing (no marker, open or short), parasitics, corners, power,
lvs, constrained, clocks (slew and port-register skew), sdc and goals. Setup
passed in both modes at every corner, with 6.3 ps to spare at SS in
``func``, and hold in ``func`` with 1.7 ps at FF. The run took about two hours on
12 cores, most of it in the audit of the exceptions (7,029 s) and in DRC.

The figures that ``--record`` wrote to ``runs/signoff.csv``::

    bench_store_gbps=57.606 bench_cold_gbps=54.514 bench_probe_cycles=7 synth_cells=1.0002e+05
    die_area_um2=1.0843e+05 core_area_um2=1.0531e+05 cell_area_um2=19942 wire_length_um=2.8574e+06
    power_mw=219.75 period_ns=1.111 setup_slack_ns=0.006299 hold_slack_ns=-0.21009
    timed_endpoints=1.1327e+05
    SIGNOFF FAIL wcb (not signed off): 23 passed; failed: ir, drc, slack, electrical, exceptions

From the log::

    FAIL  drc          3 of 5 items passed, 3024 s
            fail rule/M7.W.2: 34 of 'Max. horizontal width of M7 : 640nm' at (258.77, 131.82) in wcb ...
            fail rule/V6.S.1-2-3: 43982 of 'Min. spacing between V6 : 45nm' at (407.69, 137.70) in wcb ...
    FAIL  ir           1 of 2 items passed, 3647 s
            fail drop/VSS: 5.2009 % (at most 3), 36.4 mV at u_store_buffer.g_lane[0].u_lane.u_macro (54.832, 193.248)
    FAIL  electrical   12 of 13 items passed, 2194 s
            fail port_buffers: 36 ports meet logic with no buffer or pad between: ahb_addr[0], ahb_addr[10] ...
    FAIL  slack        33 of 36 items passed, 2213 s
            fail hold/shift/SS: -0.21009 ns (at least 0), u_regs.config_request$_DFF_P_/QN to
                 u_regs.u_config_request_sync.stage$_DFF_P_/D; 33 of 55339 endpoints miss
    PASS  routing      5 of 5 items passed, 4968 s
    PASS  lvs          7 of 7 items passed, 2258 s

Fixes
-----

Commit ``feb0772`` answers each failure: M6 now joins M8 through M7 straps at
their crossings with the V6 cut pitch that the deck asks, the SRAM grid has
M5 straps at 2.7 um, a scripted ECO stage on the routed database buffers every
port whose net meets a gate or a register and repairs timing once, and the
shift constraints bound the crossings from ``hclk`` to ``clk``; a later commit
(``f96bc07``) takes out the two exceptions that matched nothing. Run ``route-3`` is that
flow from the floorplan. It has not had a whole sign-off run; see the README
for the checks that were run on it.

Notes of the run
----------------

The mutants' one survivor is the one listed in the README. The ``rtl`` check
rested 59 of 81,771 compare points on random cycles. The SRAM views are
typical only, so slacks through them, their power and the IR drop are
estimates. DRC checked 219 of the 1,092 windows of 10 um, as the command does
on a die of this size.

Checks on route-3
-----------------

Run ``signoff-r3``: ``signoff run signoff/wcb.toml -D layout=build/r3 --only
parasitics,slack,electrical -j 4`` on the database of ``route-3``, with the
shift constraints of commit ``f96bc07``. DRC, IR drop and the other checks
were not run on it. From its timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - ``func`` SS
     - −12.1 ps, ``mq_ready`` to ``u_egress.eg_miss_ready``
     - +16.2 ps
   * - ``func`` TT
     - +108.2 ps
     - +15.3 ps
   * - ``func`` FF
     - +132.5 ps
     - +5.2 ps
   * - ``shift`` SS
     - +643.8 ps
     - +16.2 ps

The run ended in SIGNOFF FAIL: slack failed on the setup miss below, and
slack and electrical each failed on a pending row with nothing left under it
(shift hold, port buffers), since every port is buffered and shift hold is
met. Those rows were removed. The shift
hold misses of ``signoff-1`` are gone. The port buffer that the ECO
stage put behind ``mq_ready`` costs its paths more than the flow's own
extraction showed (+1.5 ps there), so ``func`` setup at SS now misses by
12.1 ps on three ends of that input.
