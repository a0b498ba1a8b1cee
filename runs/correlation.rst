Timing correlation of the post-route stages with sign-off
========================================================

Run ``correl-1`` is ``signoff run signoff/wcb.toml --only slack -j 4 --out
build/signoff/slack`` on the base layout built at commit ``bc29d10`` (the
route, ECO, hold and finish stages of the flow at that commit). It passed
its 36 items in 1,699 s: setup +15.3 ps at SS and hold +3.0 ps at FF in
``func``, the same figures as ``signoff-5``. Its parasitics
(``parasitics/SS.spef``) hold the same 137,444 nets and the same 536.35 pF
(209.19 pF to ground, 327.16 pF coupled) as the flow's own OpenROAD
extraction of the hold database, so the two timers read identical wires.

The flow was timed on the final database of the same layout in two ways: on
the layout tool's extraction, as the route and ECO stages time and repair
(``extract_parasitics`` with the platform's rules and ``-for_timing``), and on
OpenROAD's extraction read for each corner before the constraints, as the
hold stage times. Slacks below are at the 20 worst setup ends at SS and the 20
worst hold ends at FF of sign-off's ``func`` mode, from its ``sta.tsv``.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - End
     - Route and ECO stages before (ps)
     - Hold stage before, every stage after (ps)
     - Sign-off (ps)
   * - ``u_egress.eg_miss_ready$_DFF_P_/D``
     - +3.5
     - +14.5
     - +15.3
   * - ``u_store_buffer.next_addr[33]$_DFF_P_/D``
     - −19.9
     - +18.9
     - +18.9
   * - ``u_egress.ln_mask[3]$_DFFE_PP_/D``
     - +9.3
     - +19.8
     - +19.5
   * - ``u_egress.ln_mask[8]$_DFFE_PP_/D``
     - +9.7
     - +20.5
     - +20.2
   * - ``u_egress.ln_mask[29]$_DFFE_PP_/D``
     - +10.9
     - +20.9
     - +20.8
   * - ``u_egress.ln_data[304]$_DFFE_PP_/D``
     - +11.3
     - +21.3
     - +21.2
   * - ``u_egress.ln_data[43]$_DFFE_PP_/D``
     - +10.9
     - +21.6
     - +21.4
   * - ``u_egress.ln_mask[7]$_DFFE_PP_/D``
     - +12.4
     - +22.7
     - +22.5
   * - ``u_egress.ln_data[418]$_DFFE_PP_/D``
     - +9.6
     - +22.8
     - +22.6
   * - ``u_egress.ln_mask[4]$_DFFE_PP_/D``
     - +12.6
     - +23.0
     - +22.8
   * - ``u_egress.miss_used[4]$_DFF_P_/D``
     - +12.9
     - +23.1
     - +22.9
   * - ``u_egress.ln_mask[47]$_DFFE_PP_/D``
     - +13.1
     - +23.3
     - +23.1
   * - ``u_egress.ln_data[317]$_DFFE_PP_/D``
     - +13.2
     - +23.3
     - +23.2
   * - ``u_egress.ln_mask[35]$_DFFE_PP_/D``
     - +13.4
     - +23.7
     - +23.5
   * - ``u_egress.ln_data[314]$_DFFE_PP_/D``
     - +13.9
     - +23.5
     - +23.7
   * - ``u_egress.ln_data[296]$_DFFE_PP_/D``
     - +14.4
     - +24.0
     - +23.9
   * - ``u_egress.ln_data[316]$_DFFE_PP_/D``
     - +14.4
     - +24.0
     - +23.9
   * - ``u_egress.ln_mask[34]$_DFFE_PP_/D``
     - +13.8
     - +24.1
     - +23.9
   * - ``u_egress.ln_data[311]$_DFFE_PP_/D``
     - +14.1
     - +24.0
     - +23.9
   * - ``u_egress.ln_mask[14]$_DFFE_PP_/D``
     - +15.1
     - +25.4
     - +25.0

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - End
     - Route and ECO stages before (ps)
     - Hold stage before, every stage after (ps)
     - Sign-off (ps)
   * - ``u_store_buffer.next_addr[31]$_DFF_P_/D``
     - +24.0
     - +3.1
     - +3.0
   * - ``u_store_buffer.next_addr[12]$_DFF_P_/D``
     - +24.6
     - +3.1
     - +3.1
   * - ``u_egress.ln_data[446]$_DFFE_PP_/D``
     - +25.3
     - +3.1
     - +3.1
   * - ``u_egress.ln_data[339]$_DFFE_PP_/D``
     - +21.5
     - +3.1
     - +3.2
   * - ``u_egress.ln_data[469]$_DFFE_PP_/D``
     - +20.2
     - +3.2
     - +3.2
   * - ``u_egress.ln_mask[61]$_DFFE_PP_/D``
     - +19.7
     - +3.3
     - +3.3
   * - ``u_hot_pages.frame_tag[24]$_DFFE_PP_/SI``
     - +23.2
     - +3.5
     - +3.4
   * - ``u_egress.ln_data[289]$_DFFE_PP_/D``
     - +20.2
     - +3.4
     - +3.5
   * - ``u_egress.ln_mask[47]$_DFFE_PP_/D``
     - +18.8
     - +3.0
     - +3.5
   * - ``u_egress.ln_addr[2]$_DFFE_PP_/SI``
     - +13.8
     - +3.5
     - +3.6
   * - ``u_egress.ln_data[206]$_DFFE_PP_/D``
     - +24.0
     - +3.3
     - +3.6
   * - ``u_egress.ln_data[366]$_DFFE_PP_/D``
     - +22.3
     - +3.5
     - +3.7
   * - ``u_egress.ln_data[166]$_DFFE_PP_/D``
     - +24.0
     - +3.3
     - +3.7
   * - ``u_egress.gen_entry[1].line_mask[28]$_DFF_P_/SI``
     - +10.3
     - +3.8
     - +3.8
   * - ``u_egress.ln_data[5]$_DFFE_PP_/D``
     - +24.6
     - +3.4
     - +3.9
   * - ``u_egress.ln_data[1]$_DFFE_PP_/D``
     - +26.0
     - +3.8
     - +3.9
   * - ``u_store_buffer.next_addr[7]$_DFF_P_/D``
     - +25.5
     - +4.0
     - +3.9
   * - ``u_egress.gen_entry[2].line_mask[37]$_DFF_P_/SI``
     - +11.3
     - +4.0
     - +4.0
   * - ``u_packer.gen_beat_lane[3].lane_data[59]$_DFF_P_/SI``
     - +24.5
     - +4.1
     - +4.0
   * - ``u_egress.ln_data[104]$_DFFE_PP_/SI``
     - +22.4
     - +4.0
     - +4.1

On OpenROAD's extraction the flow is within 0.8 ps of sign-off at every one
of these ends, and never more than 0.1 ps better at a hold end. On its own
extraction it reads setup 9.5 to 38.8 ps worse and hold 6.5 to 22.1 ps
better.

Causes
------

The layout tool's extraction gives a net 12.7% more capacitance than
OpenROAD's at the median (4.7% at the tenth percentile, 32% at the
ninetieth) and 1.7% less resistance. In all it extracts 569.0 pF, of which
313.9 pF to ground and 255.0 pF coupled. Data nets are slower on it, so setup
reads worse and hold better. None of these changed its figures: the cut
layers' resistances set on the technology layers (V1 to V3 17.2, V4 and V5
11.8, V6 and V7 8.2, V8 and V9 6.3 ohm), a coupling reach of 10 tracks with a
context of 5 layers and a 0.1 fF coupling threshold. Its older extraction
engines still gave 9.6% more capacitance at the median. The extraction could
not be calibrated to OpenROAD's with the options at hand, so the stages now
report on OpenROAD's extraction instead (below).

The timer is not a cause. With OpenROAD's parasitics read into one corner
at a time, in sign-off's order, the flow's hold at FF was the same as with
both corners loaded, to 0.1 ps. Setup at the port ends moved by +2.2 ps,
because the register nearest the mean clock arrival that the port budgets
count from is chosen over both corners in one session and over one corner
in sign-off. The two-corner session was the closer of the two (within
0.8 ps), so the flow keeps it. The SRAM derate was not examined, since no
path through an SRAM is among these ends.

The output port ``ln_data[353]``
-------------------------------

On OpenROAD's extraction the flow reads the path from
``u_egress.ln_data[353]`` to the port at −5.8 ps at SS, where sign-off has
+46.2 ps. The data arrival is the same on both sides (962.0 and 961.9 ps).
The difference lies in the required time, which counts from the clock
arrival at the port budget's reference register:

.. list-table::
   :header-rows: 1

   * - Reading
     - Reference register
     - Its clock arrival (ps)
     - Reconvergence credit (ps)
     - Required time (ps)
     - Slack (ps)
   * - sign-off, SS alone
     - ``u_egress.gen_entry[0].line_mask[28]``
     - 482.1, late
     - 0
     - 1008.1
     - +46.2
   * - flow, SS and FF loaded
     - ``u_packer.fill_data[455]``
     - 420.7, early
     - 9.6
     - 956.3
     - −5.8
   * - flow, SS alone
     - ``u_hot_pages.dirty[72]``
     - 423.1, early
     - 19.4
     - 968.5
     - +6.5

Sign-off takes the reference register's late clock arrival for the required
time of an output and gives no reconvergence credit. The flow's timer takes
the early arrival, derated by 0.95, and credits only the tree that the
reference register shares with the launching register. That accounts for
about 40 ps of the 52. The other 12 ps come from the choice of reference
register, which in the flow is made over both corners. The flow is therefore
pessimistic at output ports, and ``ln_data[353]`` is only the one port that
this pushes below zero. The difference at the other outputs was not
measured, and the flow keeps this reading, which errs on the safe side.

Fix
---

The route, ECO and finish stages now write their timing report on OpenROAD's
extraction of their DEF, read for each corner before the constraints
(``flow/report_extracted.tcl``), as the hold stage already did. The finish
stage thereby also leaves ``final.spef``. The hold stage reads the ECO
stage's extraction in place of making its own. The repair inside the route
and ECO stages, and the ECO stage's choice of skew and SRAM hold buffers,
still run on the layout tool's extraction, because its repair extracts the
nets that it changes by itself. Setup repair there aims about 10 ps too high,
and hold left there is closed in the hold stage.

The hold stage's margin stays at 3 ps. The worst difference at the 20 hold
ends is 0.1 ps in the flow's favour, and the rest of the margin covers the
wires of the new delay buffers, which the stage times before they are routed.

Run ``correl-2`` is ``make route eco hold finish NUM_THREADS=4`` with this
fix on the same global route (28 minutes). It ran to the end with no router
marker, and its ``final.def`` is identical to the base layout's, so the
figures of ``correl-1`` hold for it. The stage reports on OpenROAD's
extraction:

.. list-table::
   :header-rows: 1

   * - Report
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``route.rpt`` on the layout tool's extraction, before
     - +3.1
     - +10.0
   * - ``route.rpt``, after
     - −6.2
     - −11.0
   * - ``eco.rpt``, after
     - −6.2
     - −11.0
   * - ``hold.rpt``, after
     - −5.8
     - +2.9
   * - ``final.rpt``, after
     - −5.8
     - +2.9

The setup figures at SS are the output port ``ln_data[353]`` above, where
sign-off has +46.2 ps. At sign-off's worst register end,
``u_egress.eg_miss_ready``, the flow reads +14.5 ps (sign-off +15.3 ps). Hold at FF after the route
and ECO stages is the real shortfall that the hold stage then closes.
Sign-off was not run again on ``correl-2``, since its layout did not change.

Final report against sign-off at release 1.0
--------------------------------------------

On the release-1.0 base layout (commit ``8eae4e6``) the final stage report
read setup at SS as −4.9 ps, where sign-off reads +10.2 ps. The flow's worst
path ended at the output port ``ln_data[120]``, which sign-off passes at
+42.5 ps. Sign-off's own worst end, ``u_egress.ln_mask[61]`` from
``ln_ready``, read +7.9 ps in the flow.

Run ``correl-3`` timed the final database of that layout on its own
extraction (``final.spef``) in both timers, with the views, constraints and
parasitics read in different ways. Sign-off reads one mode and one corner in
each session, with ``scan_en`` held by case analysis, and reads the SPEF
before and after the constraints.

.. list-table::
   :header-rows: 1

   * - Timer
     - Corners loaded
     - ``scan_en``
     - Order
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - layout tool (the final report)
     - SS and FF
     - free
     - SPEF first
     - −4.9
     - +3.5
   * - layout tool
     - SS
     - free
     - SPEF first
     - −5.7
     - 
   * - layout tool
     - SS
     - 0
     - SPEF before and after
     - −5.7
     - 
   * - layout tool
     - SS and FF
     - 0
     - constraints first
     - −18.8
     - −0.6
   * - OpenROAD
     - SS and FF
     - free
     - SPEF first
     - +7.8
     - +3.6
   * - OpenROAD
     - SS and FF
     - 0
     - SPEF before and after
     - +7.8
     - +3.6
   * - OpenROAD
     - SS
     - free
     - SPEF first
     - +10.2
     - 
   * - OpenROAD
     - SS
     - 0
     - SPEF before and after
     - +10.2
     - 
   * - sign-off, ``func``
     - SS, then FF
     - 0
     - SPEF before and after
     - +10.2
     - +3.6

Holding ``scan_en`` and reading the SPEF again after the constraints changed
nothing in either timer. Reading the constraints before any SPEF chose the
port budgets' reference register on unannotated wires and made both setup
and hold worse, so the flow keeps the SPEF first.

The main cause is the timer. The layout tool counts an output port's budget
from the early clock arrival at the reference register, derated by 0.95,
and adds a reconvergence credit. OpenROAD, which sign-off runs, counts it
from the late arrival and gives no credit. At ``ln_data[120]`` the data
arrives at 930.9 ps in both, and the required time differs:

.. code-block:: text

   layout tool  391.5 1502.5   clock network delay (propagated)
                  8.5 1481.1   clock reconvergence pessimism
                      1481.1 ^ u_probe.pr_data[496]$_DFF_P_/CLK
               -555.0  926.1   output external delay
                        -4.9   slack (VIOLATED)
   OpenROAD       2.6 1560.8 ^ u_probe.pr_data[480]$_DFF_P_/CLK
                  0.0 1530.8   clock reconvergence pessimism
               -555.0  975.8   output external delay
                        45.0   slack (MET)

The remaining 2.4 ps at ``u_egress.ln_mask[61]`` come from loading both
corners. The helper that sets the port budgets picks the register nearest
the mean clock arrival at every loaded corner, which is
``u_probe.pr_data[480]`` with SS and FF loaded and
``u_hot_pages.dirty[397]`` with SS alone, as in sign-off. The earlier
reading of ``ln_data[353]`` above has the same cause.

The final timing report of both revisions (``flow/report_extracted.tcl``
from the finish stage of ``flow/backend.mk`` and from ``flow/changes.mk``) now
runs in OpenROAD on the final DEF, with both corners in one session, because
the clock lines need the early arrival at FF and the late one at SS together.
It took 6 min 23 s with three threads, against 26 s in the layout tool, so
the route, ECO and hold stages keep the layout tool's timer on OpenROAD's
extraction, and their setup at output ports errs on the safe side as before.
Run in the layout tool on the base's final database, the script gives the
release report, its clock report and its path report unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``final.rpt`` before
     - ``final.rpt`` after
     - Sign-off
   * - Setup WNS at SS
     - −4.9
     - +7.8
     - +10.2 (``func``), +681.9 (``shift``)
   * - Hold WNS at SS
     - +16.7
     - +16.6
     - +16.6
   * - Setup WNS at FF
     - +100.8
     - +100.9
     - +100.9 (``func``)
   * - Hold WNS at FF
     - +3.5
     - +3.6
     - +3.6

The report now reads within 2.4 ps of sign-off, on the safe side. Only the
final database was timed, and the stages were not rerun. The clock, tree and
size lines are unchanged but for the smallest clock arrivals at SS, which
move from 424.8 to 424.9 ps at the registers and from 422.8 to 423.4 ps at
the SRAMs.

Release 1.1
-----------

On the base of run ``signoff-8`` the final report, timed in OpenROAD with
both corners loaded, reads setup +9.3 ps and hold +3.3 ps, where sign-off
reads +7.3 ps (``ln_ready`` to ``ln_data[424]``) and +3.3 ps. On the ECO
revision of ``signoff-eco-6`` it reads +2.9 ps and +3.3 ps, as sign-off does.
The 2.0 ps at the base's port path come from the reference register of the
port budgets, chosen over both corners, as described above.
