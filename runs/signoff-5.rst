Whole sign-off of route-9
=========================

Run ``signoff-5``: ``make signoff`` at commit ``0d4f586`` (RTL of commit
``711644a``), with the open items of commit ``4ce0aeb``. The layout is run
``route-9``: the hold stage of commit ``0d4f586``, fill and stream on the ECO
database of ``route-8`` (flow of commit ``4ed192b``), which ``make`` kept
because its inputs had not changed. The command was ``signoff run
signoff/wcb.toml -j 12 --record --out build/signoff/wcb``, followed by the
project's own checks. Every check ran in the ``func`` and ``shift`` modes at
SS, TT and FF. The sign-off command took 5,903 s on 12 cores; the audit of the
exceptions ended last. It wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that passed: lock, size, design, structure, placement, bench
(16 items), grid, coverage, equiv, crossings, gatesim (24 items), lvs (metal
traced to the cells' pins; ASAP7 has no LVS deck), mutants, macros, rtl,
electrical (13 items), parasitics, slack (36 items), corners, power, drc (219
windows; no rule beyond those that stock blocks break), ir, routing,
exceptions, constrained, clocks (16 items), sdc and goals.

Timing and drop
---------------

Worst slacks from the timing reports of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, TT, FF (ps)
     - Hold at SS, TT, FF (ps)
   * - ``func``
     - +15.3, +81.1, +107.6
     - +18.8, +14.7, +3.0
   * - ``shift``
     - +680.1, +834.7, +915.1
     - +18.8, +14.7, +3.0

The worst setup path runs from ``mq_ready`` to ``u_egress.eg_miss_ready``,
the worst hold path at FF from ``u_store_buffer.g_tag[25].tag_q[31]`` to
``u_store_buffer.next_addr[31]``. The hold stage had timed +2.9 ps at FF on
its own OpenROAD extraction of the same database. On those parasitics and the
same constraints, the layout tool put the output path from
``u_egress.ln_data[353]`` to the port ``ln_data[353]`` 5.8 ps short at SS,
where sign-off passed every port path; the cause of that difference was not
looked into. Slacks through the SRAMs
rest on their typical-only views and are estimates.

Static IR drop, from the analysis logs of this run: VDD 1.15% (8.0 mV), VSS
1.35% (9.5 mV), against 3% on each rail.

Figures written by ``--record``::

    bench_store_gbps=57.606 bench_cold_gbps=54.514 bench_probe_cycles=7 synth_cells=1.0002e+05
    die_area_um2=1.0843e+05 core_area_um2=1.0531e+05 cell_area_um2=20032 wire_length_um=2.7873e+06
    power_mw=220.33 period_ns=1.111 setup_slack_ns=0.015288 hold_slack_ns=0.003005
    timed_endpoints=1.1327e+05

Notes that the command printed: one mutant survives (``!write_alloc`` stuck
at 1 at line 523 of ``wcb_store_buffer.sv``, which ``doc/verification.rst``
explains as equivalent, its proof unfinished); the equivalence compares with
``scan_en`` at 0 and leaves the scan outputs out; power and IR drop rest on
the macros' Liberty and the configured macro power, and on an activity run
without cell delays; the DRC deck ran on 219 of the die's 1,092 windows.

Own checks
----------

``make signoff`` then ran the project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: 45.83% utilization against 46%, 0 faults
   * - ``scan-shift-final``
     - pass: 17 chains, 1,662 shifts on the routed netlist
   * - ``xcheck``
     - pass
   * - ``check-cells``
     - pass: 122,861 placed cells against the planned 125,000 (−1.7%);
       133,042 routed, 10.3% SLVT
   * - ``check-clock``
     - fail: ``clk`` register arrivals 445.5 to 523.0 ps at SS, a spread of
       77.5 ps against 60 ps (open item ``clock_spread``); SRAMs 455.0 to
       527.8 ps, within their range

The block is therefore not signed off: the sign-off command passes, and the
project's clock-spread check and the global route's overflow (19 and 18
routing cells in ``route-8``, ``route.rst``) stay open in ``signoff/pending``.
