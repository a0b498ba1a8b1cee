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

Rebuilt base ``route-10`` and trial ``regions-1``
-------------------------------------------------

``route-10`` is the base rebuilt from commit ``3954893`` at 8 threads, with
the promotion controller's rewrite, the cells without an FF arc barred and
four core-clock spare flops beside the register block. ``check-clock`` now
reads arrivals on OpenROAD's extraction, and on that reading the tree
builder's tree spreads the ``clk`` registers over 62.5 ps after routing. The
spread is broad rather than set by a few registers: the 1% and 99% points
lie at 428.6 and 479.7 ps. The latest leaf (19 registers) arrives at
487.3 ps, and 32 registers arrive more than 58 ps after the earliest.

The tree stage balances on clock wires estimated on M5, while the routed
leaf nets run 43% of their length on M2 and M3, which have about twice M5's
resistance, and the trunk nets run mostly on M6 and M7 at double width. The
spread that the tree stage reports therefore grows by some 15 ps in routing.

Trial ``regions-1`` cloned each wide clock gate once for every 100 um region
that holds 32 or more of its registers (71 clones), so that each clone heads
a short local tree. It ran on the placement of ``route-10`` through detailed
routing at 4 threads, with the clone script not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-10``
     - trial ``regions-1``
   * - ``clk`` register spread at SS, after the tree stage
     - 47.9 ps
     - 36.9 ps
   * - ``clk`` registers at SS, after detailed routing
     - 424.8 to 487.3 ps (62.5 ps)
     - 410.4 to 472.6 ps (62.2 ps)
   * - Global-route overflow, before and after repair
     - 5 and 18 gcells
     - 20 and 20 gcells
   * - Worst setup at SS after detailed routing, OpenROAD extraction
     - −48.7 ps
     - −3.6 ps
   * - Worst hold at FF after detailed routing
     - +1.1 ps
     - −0.4 ps
   * - Clock buffers
     - 1,716
     - 1,785

The clones shorten the trees below the gates and gain 45 ps of setup before
the ECO stage, but the spread after routing stays at 62 ps, so the trial is
not taken into the flow. The ``clock_spread`` row of ``signoff/pending``
stands with the figure of ``route-10``. The final DEF of ``route-10`` holds
10,666 hold buffers from all its stages. The count of ``route-9`` was not
taken again.

Trials of release 1.1
---------------------

The census of release 1.0 (``cell-census.rst``) showed where the spread grows.
Per register, the part of the arrival below the leaf buffer moved by 0.5 ps on
average between the tree stage's estimate and routing, while the part above
it grew by 27.6 ps (standard deviation 11.7 ps). Edge by edge, a trunk net's
routed delay exceeded the estimate by about 0.04 ps per micron of its span,
up to 18 ps on nets of 200 to 250 um. In the final DEF every clock wire on M4
to M7 carries the default width (``TAPER``), although the nets hold the
double-width rule that the tree stage assigns.

All trials start from the placement of release 1.0 and were run at 4 or 7
threads. Arrivals are of the ``clk`` registers at SS, on the tree stage's
estimate and on OpenROAD's extraction after detailed routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage (ps)
     - Routed (ps)
     - Result
   * - ``hold-2``
     - no double-width rule on the clock nets, hold repaired after routing
     - 407.6 to 453.7 (46.1)
     - 416.8 to 489.1 (72.3)
     - the estimate moves, the routed spread grows
   * - ``hold-1``
     - as ``hold-2``, hold repaired at the tree stage
     - 407.6 to 453.7 (46.1)
     - 417.4 to 485.1 (67.7)
     - 130,142 cells, overflow 73 gcells
   * - ``tree-routed``
     - the tree evened out again on the routed clock nets
     - as ``hold-2``
     - as ``hold-2``
     - the router's round was undone: 85.2 ps of skew before, 85.7 after, on its own extraction
   * - ``tree-scale``
     - clock layers priced 1.25 times higher at the tree stage
     - 492.0 to 547.0 (55.0)
     - not routed
     - 2,408 clock buffers on 13 levels; stopped
   * - ``tree-distance``
     - at most 60 um between tree cells
     - 541.2 to 584.4 (43.2)
     - not routed
     - 2,612 clock buffers on 16 levels; stopped
   * - ``hold-4``
     - as ``hold-2``, scan links by arrival band, delay cells for hold
     - 407.6 to 453.5 (45.9)
     - 421.6 to 489.9 (68.3)
     - 125,363 cells, 2,973 hold cells
   * - ``hold-5``
     - as ``hold-4`` with the double-width rule kept
     - 382.2 to 430.6 (48.4)
     - 422.7 to 484.9 (62.2)
     - 127,160 cells, 3,253 hold cells; taken into the flow

Without the double-width rule the tree stage prices the trunks as they are
routed, and its estimate rose by about 25 ps, but the routed spread grew to
68 to 72 ps. Pricing the trunks longer, or cutting them shorter, made the tree
builder add 700 to 900 clock buffers and three to six levels, and put the
insertion 60 to 100 ps above release 1.0's before any routing, so neither
trial was routed. The router's own repair of a routed tree made no round that
it kept. The flow therefore keeps the tree stage of release 1.0, with its
rule, and ``hold-5`` routes the registers' clocks over 62.2 ps with the
latest at 484.9 ps. The ``clock_spread`` row of ``signoff/pending`` stands with
the release run's figure. Not run on these trials: sign-off (but for the slack
of ``hold-5``), equivalence and the scan shift.
