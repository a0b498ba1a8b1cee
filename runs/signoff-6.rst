Whole sign-off of route-10
==========================

Run ``signoff-6``: ``make signoff NUM_THREADS=8`` at commit ``c0179c3``, on
the layout of run ``route-10``, which ``make gds`` had built from the flow of
commit ``3954893`` (the RTL with the promotion controller's rewrite, the
cells without an FF arc barred, and four core-clock spare flops beside the
register block). The command was ``signoff run signoff/wcb.toml -j 12
--record --out build/signoff/wcb``. It took 3,347 s and ended in SIGNOFF
FAIL, so the project's own checks that ``make signoff`` runs after it did not
run from that target. ``check-floorplan``, ``check-cells`` and
``check-clock`` had been run on the same layout before it.

Verdict
-------

::

    FAIL  clocks       15 of 16 items passed, 3345 s
            fail port_skew/func/SS/clk: 0.063304 ns (at most 0.05555), u_egress.ln_data[77]$_DFFE_PP_/CLK at 0.484, mean 0.4207; 1 of 1977 port registers over
    SIGNOFF FAIL wcb (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, design, structure, placement, bench
(16 items), coverage (100% of 1,169 lines and 440 branches), crossings, grid,
equiv, lvs, rtl, gatesim (24 items), power (222 mW at TT), mutants (29 of 30
and 20 of 20), macros, electrical, parasitics, slack (36 items), corners, ir
(VDD 1.10%, VSS 1.46%), drc, routing, constrained, sdc and goals.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, TT, FF (ps)
     - Hold at SS, TT, FF (ps)
   * - ``func``
     - +12.3, +91.3, +100.8
     - +16.6, +14.5, +3.0
   * - ``shift``
     - +681.9, +833.6, +913.3
     - +16.6, +14.5, +3.0

Cause
-----

The ECO stage had put two delay buffers on the clock pin of
``u_egress.ln_data[77]``, because the path from ``ln_ready`` to it missed
setup by 34.7 ps on the stage's reading after repair. Sign-off holds the
registers on port paths within 5% of the period (55.5 ps) of the mean clock
arrival, and the two buffers put this one 63.3 ps after it at SS. The miss
itself came from the last gate of that path, an ``AOI21x1`` left by repair
to drive 18 fF of wire to the register's *D* at a 190 ps slew (84 ps of
delay), read on OpenROAD's extraction of the routed database.

Fix
---

Commits ``48c8182`` and ``007f4d1`` change the ECO stage in two ways. A gate on a missing
path from an input port whose output slew exceeds ``ECO_SLEW_PS`` (120 ps)
first gets a buffer beside it that drives the wire, and clock delay buffers
are only added while the register stays within the port skew bound, read
midway between early and late arrival as sign-off reads it, less
``SKEW_MARGIN_PS``. The layout is rebuilt from the ECO stage as run
``route-11``.

Not run
-------

``scan-shift-final`` and ``xcheck`` of ``make signoff`` did not run after
the failure. The bench of this run is that of commit ``c0179c3``, before the
case of seven outstanding lines joined ``test=probes``.
