Whole sign-off of route-7
=========================

Run ``signoff-3``: ``make signoff`` on the layout of run ``route-7`` (flow of
commit ``73afbb4``, RTL of commit ``711644a``), that is ``signoff run
signoff/wcb.toml -j 12 --record --out build/signoff/wcb`` followed by the
project's own checks, with the open items of commit ``e008116``. Every check
ran in the ``func`` and ``shift`` modes at SS, TT and FF. The sign-off
command took 6,914 s on 12 cores; the last check to end was the audit of the
exceptions, at 6,907 s. It wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF OPEN wcb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Everything that failed stands on the open list, and that is one item::

    OPEN  ir           1 of 2 items passed, 2846 s
            fail drop/VSS: 3.2569 % (at most 3), 22.8 mV at u_store_buffer.u_mask.u_macro (46.354, 193.248)

The 27 checks that passed: lock, size, design, structure, placement, bench
(16 items), grid, coverage, equiv, crossings, gatesim (24 items), lvs (metal
traced to the cells' pins; ASAP7 has no LVS deck), macros, rtl, mutants,
electrical (every switching port buffered; slew and capacitance), parasitics,
slack (36 items), corners, power, DRC (219 windows; no rule beyond those that
stock blocks break), routing (no marker, open or short), exceptions,
clocks (tree, clock slew and the registers on port paths near the mean
arrival), constrained, sdc and goals. VDD dropped 2.51% (from the analysis
log of this run; the check prints only the failing item).

Timing
------

Worst slacks from the timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, TT, FF
     - Hold at SS, TT, FF
   * - ``func``
     - +5.3, +59.0, +73.2 ps
     - +28.2, +14.9, +2.8 ps
   * - ``shift``
     - +612.7, +789.8, +885.9 ps
     - +28.2, +14.9, +2.8 ps

The hold misses of ``signoff-2`` at the regfile inputs are gone with the delay
buffers of the ECO stage. Slacks through the SRAMs rest on their typical-only
views and are estimates.

Figures written by ``--record``::

    bench_store_gbps=57.606 bench_cold_gbps=54.514 bench_probe_cycles=7 synth_cells=1.0002e+05
    die_area_um2=1.0843e+05 core_area_um2=1.0531e+05 cell_area_um2=20496 wire_length_um=2.8506e+06
    power_mw=220.88 period_ns=1.111 setup_slack_ns=0.005307 hold_slack_ns=0.002826
    timed_endpoints=1.1327e+05 exceptions=11 excepted_endpoints=494 max_delays_ns=1.111

Notes that the command printed: one mutant survives (``!write_alloc`` stuck
at 1 at line 523 of ``wcb_store_buffer.sv``, which ``doc/verification.rst``
explains as equivalent, its proof unfinished); the equivalence compares with
``scan_en`` at 0 and leaves the scan outputs out; power and IR drop rest on
the macros' Liberty and the configured macro power, and on an activity run
without cell delays.

Own checks
----------

``make signoff`` then ran the project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: 45.84% utilization against 46%, 0 faults
   * - ``scan-shift-final``
     - pass: 17 chains, 1,662 shifts on the routed netlist
   * - ``xcheck``
     - pass
   * - ``check-cells``
     - pass: 124,135 placed cells against the planned 125,000 (−0.7%);
       139,043 routed, 13.5% SLVT
   * - ``check-clock``
     - fail: ``clk`` register arrivals 485.9 to 573.7 ps at SS, a spread of
       87.8 ps against 60 ps (open item ``clock_spread``); SRAMs 523.8 to
       573.5 ps, within their range

Not run here: the global route's overflow is no sign-off check; ``route-5``,
whose global route ``route-7`` keeps, overflowed in 102 routing cells
(``route.rst``).
