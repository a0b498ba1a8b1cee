Whole sign-off of route-11
==========================

Run ``signoff-7``: ``make signoff NUM_THREADS=8`` at commit ``622eeb0``. The
layout is run ``route-11``: the layout of ``route-10`` rebuilt from its ECO
stage by the flow of commit ``007f4d1``, whose ECO stage buffers weak drivers
on late input paths and keeps clock delay within the port skew bound (see
``signoff-6.rst``). The command was ``signoff run signoff/wcb.toml -j 12
--record --out build/signoff/wcb``, followed by the project's own checks. It
took 2,849 s and wrote ``runs/signoff.csv``.

Verdict
-------

::

    PASS  clocks       16 of 16 items passed, 2848 s
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that passed: lock, size, design, structure, placement, bench
(16 items), coverage (100% of 1,169 lines and 440 branches), crossings, grid,
equiv, lvs, rtl, gatesim (24 items), mutants (29 of 30 and 20 of 20), macros,
electrical, parasitics, slack (36 items), corners, power, drc, ir, routing,
exceptions, clocks, constrained, sdc and goals.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, TT, FF (ps)
     - Hold at SS, TT, FF (ps)
   * - ``func``
     - +10.2, +91.3, +100.9
     - +16.6, +14.5, +3.6
   * - ``shift``
     - +681.9, +833.6, +913.3
     - +16.6, +14.5, +3.6

The worst setup path at SS runs from ``ln_ready`` to
``u_egress.ln_mask[61]``, the worst hold path at FF from
``u_packer.gen_beat_lane[5].lane_data[2]`` to ``u_egress.ln_data[322]``. The
latest port register is now ``u_egress.ln_data[424]``, 39.8 ps after the mean
arrival of 420.7 ps at SS, against 55.5 ps. Static IR drop: VDD 1.10%, VSS
1.46%. Power at TT in the ``workload`` run: 222 mW, of which 185.6 mW are the
SRAMs' own figures. Slacks, power and drop through the SRAMs rest on their
typical-only views and are estimates.

Own checks
----------

::

    check_floorplan: 0 faults
    SCAN PASS: 17 chains, 1662 shifts
    XCHECK PASS
    check_cells: 0 faults
    FAIL clk register spread 62.5 ps is above 2 x 30 ps

``check-clock`` fails by 2.5 ps and stands in ``signoff/pending`` with its
cause (``clock-tree.rst``). The global route of this layout overflows in 18
gcells after repair, one track each, and detailed routing completes without
a marker; that also stands in ``signoff/pending``.

Not run
-------

The bench of this run is that of commit ``622eeb0``, with the case of seven
outstanding lines in ``test=probes``. No fault of the sign-off command was
met, so no ``tool:`` row was needed.
