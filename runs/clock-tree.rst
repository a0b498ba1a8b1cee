Clock tree from the floorplan, trial ``k1``
==========================================

The tree builder's single ``clk`` tree spreads the registers' arrivals over
77.5 ps at SS (``route-9``), because 889 of the 905 latest registers hang
below one branch of the root. Trial ``k1`` replaced it with a trunk along the
band: eight taps at equal wire length from the clock pin, clock gates copied
by strip so that each tap drives its own region, a local tree below each tap
and delay cells balancing the trees. It ran on the placement of ``route-9``
(commit ``9034ac1`` of the flow, the tree script of the trial not committed)
through detailed routing and the hold stage, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-9`` (rebuilt from ``bc29d10``)
     - trial ``k1``
   * - ``clk`` register spread at SS, after the tree stage
     - not recorded
     - 41.8 ps
   * - ``clk`` registers at SS, after detailed routing
     - 445.5 to 523.0 ps (77.5 ps)
     - 594.5 to 657.6 ps (63.1 ps)
   * - ``clk`` SRAMs at SS, after detailed routing
     - 455.0 to 527.8 ps
     - 609.6 to 639.1 ps
   * - Global-route overflow, after repair
     - 18 gcells
     - 116 gcells
   * - Worst setup at SS, route stage's own extraction
     - +3.2 ps
     - +0.2 ps
   * - Worst setup at SS, OpenROAD extraction after the hold stage
     - −5.8 ps
     - −34.4 ps
   * - Worst hold at FF, OpenROAD extraction, before the hold stage
     - −11.0 ps
     - +8.4 ps
   * - Hold buffers of the hold stage
     - 257
     - 0

The trunk takes the spread from 77.5 to 63.1 ps and removes every hold
buffer of the last stage, but the insertion grows by about 140 ps, the copied
gates and their trees raise the global-route overflow sixfold, and setup on
OpenROAD's extraction misses by 34.4 ps. The trial therefore does not replace
the flow's tree. The spread is still above the 60 ps of ``check-clock``, and
the row ``clock_spread`` in ``signoff/pending`` stands. Not run on the trial:
sign-off, equivalence of its netlist, the scan shift and the clock buffer
count.
