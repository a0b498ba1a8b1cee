Clock tree, global and detailed route of the 40-entry RTL
=========================================================

Runs ``cts-8`` to ``cts-12``, ``global-route-4`` to ``global-route-8``,
``route-1`` and ``route-2``: the layout stages after placement, on the
placement of run ``channels`` (``cts-8`` to ``cts-10``) and on the placement
of the RTL with the ``ln_`` register change (``cts-11`` on). ``route-2`` is
``make gds`` at commit ``bf3a1ea`` on 12 threads, from the floorplan to the
GDS. Every run used 8 to 10 threads for
the main stage and 3 for the side trials of global routing, beside other jobs.
Figures are the layout tool's own, at SS for setup and FF for hold, on wires
estimated from placement or global routes, or extracted after detailed
routing where that is said. They rest on the typical-only SRAM views.

Clock tree
----------

``cts-8`` stopped at the placement check: 3,120 taps and end caps stand
under the partial blockages that keep the bank channels clear, which the check
takes for illegal. These blockages only steer global placement, so the stage
now removes them first, and hold buffers for the SRAM inputs may stand next to
the pins.

``cts-9`` then built the tree, but missed setup by 92.9 ps. The flow leaves
``scan_en`` free so that shift paths get hold repair, and its setup paths into
the ``hclk`` registers were timed against the crossing bound with the mean
clock latency already in the port's delay. Repair strung 13 buffers on that
net. These paths exist only in shift, which sign-off times in the shift mode,
and sign-off holds ``scan_en`` at 0 in the functional mode, so the flow's
constraints now keep only hold on them.

The other miss was real: ``ln_ready`` reached the clock gate of the ``ln_``
register 25.5 ps late. The gate is clocked about 200 ps before the registers,
because the tree below it has to reach 612 flops, and the port's budget counts
from the registers' mean::

                     1111.0 1111.0   clock clk (rise edge)
                      210.9 1321.9   clock network delay (propagated)
                      -30.0 1291.9   clock uncertainty
                            1291.9 ^ u_egress.u_line_out_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                      -69.0 1222.9   library setup time
                            -1248.4  data arrival time
                             -25.5   slack (VIOLATED)

Splitting the register under eight gates (``cts-10``) changed nothing, since
the tree builder clocked each gate as early (−31.0 ps), and that RTL was not
kept. In ``cts-11`` the gate opens on an offer alone and ``ln_ready`` selects
load or hold at the register. The bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-9``
     - ``cts-11``
   * - setup WNS, TNS at SS
     - −92.9, −15,305 ps
     - +21.2, 0 ps
   * - hold WNS at FF
     - +10.0 ps
     - +10.0 ps
   * - ``clk`` register latency at SS
     - 466 to 510 ps, mean 480 ps
     - 395 to 434 ps, mean 409 ps
   * - cells, of which hold buffers
     - 136,552, 14,228
     - 139,904, 13,586

Most hold buffers stand in front of scan inputs. Chain neighbours on
different leaves are clocked up to 35 ps apart at FF, and a direct
``QN`` to ``SI`` connection then misses the 10 ps hold margin. In ``cts-12``
the stage orders each chain again after the tree is built, with the same
flops, head and tail, so that it visits the flops of one clock leaf in a row.
The links that change leaf fell from 15,823 to 2,601, the hold buffers from
13,958 to 6,396, and the cells from 139,904 to 132,404, on the placement of
``cts-11``.

Global route
------------

With 25% of M2 to M5 and 10% of M6 and M7 held back, the route of ``cts-11``
overflowed by 652 tracks (``global-route-4``, 551 gcells), down from 14,175
gcells with 25% on every layer. The rest lay at the top of the south SRAM
row, in the mouths of the bank channels and above them (x = 200 to 280 um,
y = 80 to 120 um), mostly on the horizontal layers M4, M2 and M6. Side trials
on the same database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow before repair (tracks)
   * - ``global-route-4``
     - none
     - 652
   * - ``global-route-5``
     - 200 rounds of the router in place of 50
     - 296
   * - ``global-route-6``
     - 20% of M4 and M5 held back
     - 388
   * - ``global-route-7``
     - 200 rounds, 20% of M2 and M4 held back
     - 81

Detailed route
--------------

``route-1`` repaired the route of ``global-route-5`` with its overflow
accepted and routed it in detail. The router went from 21,867 markers to none
in about two minutes, so the 25% reserve was more than the detailed route
needed. Repair on extracted wires and the checks took the stage to 299 s.

.. list-table::
   :header-rows: 1

   * - Figure (``route-1``)
     - after the global route and its repair
     - after detailed route, extracted
   * - setup WNS at SS
     - −26.7 ps
     - +14.3 ps
   * - hold WNS at FF
     - +6.6 ps
     - +7.7 ps
   * - ``clk`` register latency at SS
     - 452 to 594 ps, mean 496 ps
     - 423 to 490 ps, mean 451 ps
   * - cells
     - 156,944
     - 157,116

The only markers left were 28 metal spacing markers on M1 to M3 between
abutted regfiles. The site grid put them 10 nm apart, under the 18 nm spacing
of their obstructions, so abutted macros now keep at least 36 nm, which the
grid rounds to 64 nm.

The global-route estimate of the clock was far from the extracted one (a
spread of 142 ps against 67 ps), and hold repair on it found 4,232 failing
ends and added 5,600 buffers. The global route stage now repairs setup alone,
and hold is repaired on the clock-tree estimate and again on extracted wires.
Since detailed routing settles whether the tracks suffice, the stage reports
its overflow and goes on, and the route stage fails on any marker. The
overflow stays an open item until it is zero.

Routed database
---------------

``route-2`` takes all of the above from the floorplan, with abutted macros
72 nm apart. Its global route overflowed by 272 tracks (251 gcells) before
the setup repair and 258 gcells after it, on M4, M6 and M2, and detailed
routing ended with no marker. The stage reports of ``route-2``::

    global route   setup_wns_ps_slow -72.4   hold_wns_ps_fast -1.4   overflow_gcells 258
    route          setup_wns_ps_slow 5.8     hold_wns_ps_fast 10.1
                   clk_register_latency_ps pins 25059 min 444.7 mean 469.2 max 509.1
                   placed_cells 134734   router_violations 0   wiring_faults 0   antenna_violations 0

The worst paths on the global routes run from the ``ln_`` register to its
ports: the placer puts much of that register between its sources in the
middle of the die, up to 450 um from the east pins. Extraction after detailed
routing took them back to a positive slack.

The picture of the routed layout (``route.png``) shows ``route-9`` now; see
the end of this record.

Overflow left after ``route-2``
-------------------------------

The 258 gcells of ``route-2`` lie in columns 0.57 um wide at x = 201.8,
261.1, 266.8 and 271.9 um, each one to two tracks over on M4, M2 or M6, from
the south edge up to y = 140 um. These are the columns of the core's M5
straps (5.4 um pitch) around bank 2 and its channel, where the west-east
traffic is densest: each strap drops a via stack from M2 to M5 on every rail,
which takes M2 and M4 tracks in its column. Side trials on the clock-tree
database of ``route-2`` (``global-route-9`` to ``-11``) and on a floorplan
with a changed grid (``pdn-1``, ``pdn-2``, with their own placement and tree),
each global route only:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``route-2``
     - Overflow before, after repair (gcells)
   * - ``global-route-9``
     - 5% of M6 and M7 held back
     - 69, 108
   * - ``global-route-10``
     - 15% of M4 held back
     - 42, 59
   * - ``pdn-1``
     - M5 straps at a 10.8 um pitch
     - 102, 94
   * - ``pdn-2``
     - as ``pdn-1``, and the strap via stacks within 6 um of each hot-page
       SRAM pin edge removed
     - 90, 94
   * - ``global-route-11``
     - as ``pdn-2``, 500 rounds of the router
     - 90, 94
   * - ``global-route-12``
     - as ``pdn-2``, 15% of M4 held back
     - 73, 75

None reached zero, and the wider strap pitch was not kept, since its static
IR drop had not been analysed. The remaining columns above bank 2 are the
crossing point of the band, and ``route-2`` routed them in detail without a
marker.

Route-3
-------

``route-3`` is ``make gds`` at commit ``feb0772``, which answers the failures
of the whole sign-off of ``route-2`` (``signoff-1.rst``): M6 joins M8 through
M7 straps, the SRAM grid has M5 straps at 2.7 um, shift bounds both crossing
directions, and a new ECO stage on the routed database buffers the ports that
meet a gate or a register. The first ECO left ``mq_ready`` 6.4 ps short after
its buffer, so the stage now keeps the port buffers and repairs timing once
on extracted wires. Stage reports of ``route-3``::

    place          wns_ps 50.4   placed_cells 123914
    global route   overflow_gcells_before_repair 202   overflow_gcells 220
    route          setup_wns_ps_slow 19.6   hold_wns_ps_fast 9.9   router_violations 0
    eco            port_buffers 33   setup_wns_ps_slow 1.5   hold_wns_ps_fast 9.9
                   placed_cells 137270   router_violations 0   wiring_faults 0

Sign-off checks on route-3
--------------------------

Run ``signoff-r3-drc-ir`` is ``signoff run --only drc,ir`` on the layout of
``route-3``. DRC passed on its 219 windows: the M7 width and V6 spacing
markers of ``signoff-1`` are gone with the grid of commit ``feb0772``. IR
drop failed at the store buffer's regfiles::

    fail drop/VDD: 3.3484 % (at most 3), 23.4 mV at u_store_buffer.g_lane[2].u_lane.u_macro (89.716, 193.248)
    fail drop/VSS: 4.19 % (at most 3), 29.3 mV at u_store_buffer.u_mask.u_macro (46.354, 193.248)

Each regfile draws about 8 mW on 234 um2 (sign-off's power figures for the
instances). Over regfile ``g_lane[0]`` the grid had three VDD and two VSS M5
straps (0.12 um at 2.7 um), which carry the current to the M6 straps of their
net at 12 um; the last VSS M6 strap under the core's top edge lies 9.4 um below
the regfiles' top. Cells beside the regfiles dropped about 10 mV, so most of
the drop lay in the regfiles' own straps. Trials ``ir1`` to ``ir4`` each built
the floorplan with another regfile grid and ran a static drop analysis with
the macros' power alone (a relative estimate: it read VSS 8.6% where sign-off
read 4.19% on the same grid):

.. list-table::
   :header-rows: 1

   * - Trial
     - M5 straps over the regfiles
     - VSS, VDD drop (estimate)
   * - ``r3`` (route-3's floorplan)
     - 0.12 um at 2.7 um
     - 8.6%, 4.0%
   * - ``ir1``
     - 0.504 um at 2.7 um
     - 3.6%, 2.6%
   * - ``ir3``
     - 0.12 um at 0.96 um
     - 4.7%, 2.9%
   * - ``ir4``
     - 0.12 um at 0.48 um
     - 3.7%, 2.4%

``ir1`` is not legal: the kit's rules ask V4 cuts as wide as the M5 above
them (V4.M5.AUX.2) and M5 at most 0.48 um wide (M5.W.2). Commit ``1b97c85``
gives the regfiles the grid of ``ir4``. A trial with M6 straps over the
regfiles (``ir2``) left them unconnected and was not pursued.

Overflow at the mouths of the band
----------------------------------

The overflow of ``route-3`` lay in single columns of routing cells at the
core's M5 straps near the pin edges of banks 1 and 2, from the SRAM row up to
y = 150 um, each one to three tracks over. Side trials on the clock-tree
database of ``route-3``, global route only:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``route-3``
     - Overflow before, after repair (gcells)
   * - ``route-3``
     - none
     - 202, 220
   * - ``h1``
     - the core's M5 straps at x = 202.2 and 267.0 um, with their vias, removed
       above the SRAM row
     - 47, not repaired
   * - ``h2``
     - the via stacks to the rails removed from every core M5 strap within
       4 um of a macro's pin edge
     - 19, 23

So the straps' via stacks to the rails caused it: each stack's M3 and M4 pads
take horizontal tracks in the strap's column, and the VDD and VSS straps stood
side by side, so that one column of routing cells lost up to a third of its
horizontal tracks. Removing them only moved the overflow to the next strap
column (x = 261.6 um in ``h2``), since this is where the west-east traffic
enters the band east of bank 2, below the north-east SRAM row. Trial ``t1``
(commit ``c9e34a4``) keeps every strap and via but stands the VSS and VDD
straps 2.7 um apart, and built the floorplan, placement and tree anew; further
trials ran global route on its clock-tree database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``t1``
     - Overflow before, after repair (gcells)
   * - ``t1``
     - none (straps apart)
     - 27, 75
   * - ``t2``
     - a full second route after the repair
     - 27, 56, with setup at −99.1 ps after it
   * - ``t3``
     - 200 rounds for the route's update after repair, in place of 50
     - 27, 70
   * - ``t4``
     - as ``t3``, 5% of M6 held back in place of 10%
     - 38, 82
   * - ``t8``
     - as ``t3``, 15% of M4 held back in place of 20%
     - 39, 207

``t3`` was kept (commit ``c9e34a4``); ``t2`` undid the repair's timing and
``t4`` and ``t8`` made it worse. The router reports every edge over its
adjusted capacity in ``t3`` as having free tracks (GRT-9010), so the overflow
lies within the reserve. The rest lies in three places:
the columns of M6 (the only horizontal layer over an SRAM) at the pin edge of
bank 2's high SRAM and the west edge of the north-east SRAM row (x = 267.9 to
269.6 um, capacity 8, usage 9), the strap columns at the mouth of the band
(x = 266 to 267 um, y = 88 to 152 um), and the east end of the regfile row
with the die's top margin (x = 185 to 190 um), where the north pins next to the
macro corners run.

The repair at global route adds about 4,400 hold buffers, mostly at SRAM data
inputs, on the route's estimate of the clock (hold −115.7 ps before it), and
they raise the overflow from 27 to 70. The setup repair adds them even with
``-hold_margin -200``, ``-skip_last_gasp``, ``-skip_cell_moves`` or
``-max_iterations 0`` (trials ``t5``, ``t6``, ``t7``, ``t9``: 67 to 71 after
repair). Whether the route stage would have needed them on extracted wires
was not tried.

Route-4
-------

``route-4`` is ``make gds`` at commit ``c9e34a4``, with the constraints read
on extracted wires in the route and ECO stages (commit ``41e21a1``). Before
that change the ECO stage chose the reference register of the port budgets
before extraction, one clocked about 6 ps early; on the routed database of
``route-3`` the changed stage (trial ``eco4``) repaired the three ``mq_ready``
ends and closed at +4.8 ps at SS. Stage reports of ``route-4``::

    place          wns_ps 47.4   placed_cells 124037
    global route   overflow_gcells_before_repair 27   overflow_gcells 70
    route          setup_wns_ps_slow -1.6   router_violations 0
    eco            port_buffers 36   setup_wns_ps_slow 1.1   hold_wns_ps_fast 10.1
                   clk_register_latency_ps pins 25059 min 425.8 mean 469.8 max 524.3
                   placed_cells 139016   router_violations 0   wiring_faults 0

``signoff-r4`` (``--only slack,electrical``) found setup met by 17.8 ps and
hold by 1.3 ps, both modes and all corners, and one slew miss: 0.339 ns at the
input of the port buffer of ``ahb_rdata[9]``, which stood at the north pin
while its gate stood far inside. The ECO stage now puts an output's buffer
beside its driving gate (commit ``0a6b9e6``); on the routed database of
``route-4`` (trial ``eco5``) the largest slew at a port buffer input fell from
310 ps to 49 ps on the flow's extraction, at the same slack.

The registers' clock arrivals of ``route-4`` spread over 98.5 ps, against the
60 ps that ``check_clock`` allows: 79 registers arrive after 520 ps, behind
one gated branch (34 registers on one buffer after its clock gate) and four
leaves of the main tree. ``repair_clock_tree`` on the routed tree of
``route-3`` (trial ``ct1``) undid its only round, which cost hold, and left the
skew as it was.

Route-5 and route-6
-------------------

``route-5`` is ``make gds`` at commit ``0a6b9e6``: the regfile grid of
``ir4`` and output port buffers beside their gates. The new grid changed the
placement, and the global route overflowed in more cells than in ``route-4``,
nearly all of them at the same mouth of the band (x = 266 to 270 um). The ECO
stage closed 23.0 ps short on ``mq_ready`` to ``u_egress.eg_miss_ready``: the
tree clocked that register about 30 ps before the mean arrival from which the
input's budget counts, and repair found no move on the routed path (its
launched paths had 213 ps in hand). Stage reports::

    place          wns_ps 61.6   placed_cells 124135
    global route   overflow_gcells_before_repair 100   overflow_gcells 102
    route          setup_wns_ps_slow -11.2   hold_wns_ps_fast 8.3   router_violations 0
    eco            port_buffers 38   setup_wns_ps_slow -23.0   hold_wns_ps_fast 9.7
                   placed_cells 138872   router_violations 0   wiring_faults 0

The ECO stage of commit ``5da63b4`` puts delay buffers on the clock pin of a
register at the end of an input path that still misses after repair, where
its launched paths have twice the delay in hand, and routes and repairs again.
``route-6`` is that stage, and fill and stream, on the routed database of
``route-5``::

    eco            eco: u_egress.eg_miss_ready$_DFF_P_ misses by 23.030517 ps from mq_ready: 2 delay buffers on its clock
                   port_buffers 38   skewed_registers 1   setup_wns_ps_slow 0.6   hold_wns_ps_fast 10.0
                   clk_register_latency_ps pins 25059 min 486.0 mean 527.1 max 573.6
                   placed_cells 138881   router_violations 0   wiring_faults 0

``route-6`` had the whole sign-off run ``signoff-2`` (``signoff-2.rst``).

Route-7 and trials for the next layout
--------------------------------------

``route-7`` is the ECO stage of commit ``73afbb4``, and fill and stream, on
the routed database of ``route-5``: as ``route-6``, and 162 SRAM inputs with
less than 20 ps of hold at FF by the stage's timing got a BUFx2 at the pin
(``signoff-2.rst``)::

    eco            port_buffers 38   skewed_registers 1   sram_hold_buffers 162
                   setup_wns_ps_slow 0.6   hold_wns_ps_fast 10.0
                   placed_cells 139043   router_violations 0   wiring_faults 0

``route-7`` had the whole sign-off run ``signoff-3``.

Two trials point at the next layout; neither is in the committed flow.

``t10`` is ``make gds`` with ``PACKER_CHANNEL`` at 20 um in place of 30 (on
the flow of commit ``5da63b4``, 4 threads), which moves the north-east SRAM
row 20 um east, so that the band narrows away from the pin edge of bank 2's
high SRAM. Its global route overflowed in 9 cells before repair and 7 after
(100 and 102 in ``route-5``, whose floorplan differs only in that channel),
at x = 268 (M6 over bank 2), 258 and 342 um (the mouth of the first packer
channel). It also placed about 5,000 fewer cells after the global route's
repair, and closed with better timing::

    global route   setup_wns_ps_slow 4.1   overflow_gcells_before_repair 9   overflow_gcells 7
                   placed_cells 133731
    route          setup_wns_ps_slow 0.9   hold_wns_ps_fast 10.1   router_violations 0
    eco            port_buffers 44   skewed_registers 0   setup_wns_ps_slow 1.3   placed_cells 134012

``ir5`` adds M7 straps (0.544 um at 2.688 um, joined to M6 and M8) to the
regfile grid, which shortens the M6 paths from the regfiles to the M7 straps
of the core (12 um apart). On the floorplan with the macros' power alone (the
estimate of ``ir1`` to ``ir4``) the worst VSS drop fell from 3.7% to 2.8%,
and that of the regfiles from 25.4 to 12.8 mV; the worst is then the remap
SRAM (19.4 mV), which has the 2.7 um grid of the other SRAMs.

Route-8 and the last overflow trials
------------------------------------

``route-8`` is ``make gds`` at commit ``4ed192b`` (8 threads): the packer
channel of ``t10`` and the M7 straps of ``ir5`` over the regfiles, which the
remap SRAM now shares. Trial ``a1`` ran the same flow from a copy of the
scripts and gave the same figures; ``make signoff`` then rebuilt it in the
project's build folder::

    global route   setup_wns_ps_slow 2.5   overflow_gcells_before_repair 19   overflow_gcells 18
    route          setup_wns_ps_slow 3.2   hold_wns_ps_fast 9.7   router_violations 0
                   clk_register_latency_ps pins 25059 min 445.5 mean 480.6 max 523.0
    eco            port_buffers 39   skewed_registers 0   sram_hold_buffers 143
                   setup_wns_ps_slow 3.1   hold_wns_ps_fast 10.0
                   placed_cells 132785   router_violations 0   wiring_faults 0

The new straps changed the placement, and its global route overflowed in 19
cells before repair and 18 after, against 9 and 7 in ``t10``: one track over
in each, in the middle band between x = 201 and 270 um, at the pin edge of
bank 2's high SRAM (x = 267.9 um) and at the mouth and the west pin edge of
the first packer channel (x = 323 to 343 um). Four trials looked for a cause
that a setting of the router or placer could remove. Each ran on the clock-tree
database of ``t10`` or ``route-8``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow before, after repair (gcells)
     - Setup at SS after repair (ps)
   * - ``g1``
     - ``t10``, 1,000 rounds in place of 200
     - 9, 7 (as ``t10``)
     - as ``t10``
   * - ``g2``
     - ``t10``, the reserve held only over the rows, through region
       adjustments, and none over macros and their keep-outs
     - 696, 736
     - not judged
   * - ``p1``
     - ``route-8``'s floorplan, routability-driven placement with the
       router's reserve
     - 12, 20
     - −8.6
   * - ``g3``
     - ``route-8``, the route without timing weights on nets
     - 9, 30
     - −63.2

``g1`` shows that the router ends its rounds by itself, about 94 of them,
whatever the limit: the overflow of the last rounds fell from 25 to 9 tracks
and then stood. The region adjustments of ``g2`` cut capacity well below
what the layer adjustments had left (the worst cell: 4 tracks for a demand of
18), so that overflow rose across the bank channels and the band.
Routability-driven placement (``p1``) lowered the placer's own estimate (the
top 5% of horizontal demand from 1.21 to 1.11 of the target) but not the
router's overflow, and cost setup; routing without timing weights (``g3``)
moved the overflow into the repair. Every overflowed edge of these runs lies
within the reserve (the router reports free tracks on each), and detailed
routing of ``route-4`` to ``route-8`` completed them without a marker. The
overflow stays open in ``signoff/pending`` with the best figure of a routed
layout, 9 and 7 cells of ``t10``, and 19 and 18 of ``route-8``.

``route-9`` is the hold stage of commit ``0d4f586``, and fill and stream, on
the ECO database of ``route-8``: 257 delay buffers on short paths, timed on
OpenROAD's extraction (``signoff-4.rst``). It had the whole sign-off run
``signoff-5`` (``signoff-5.rst``), which passed.

.. figure:: route.png

   Run ``route-9``: signal wires on M5 to M7 (vertical M5 and M7, horizontal
   M6), supplies left out.

The registers' clock arrivals of ``route-8`` spread over 77.5 ps (98.5 in
``route-4``, 87.8 in ``route-7``), against the 60 ps of ``check_clock``. The
905 registers that arrive more than 60 ps after the earliest (505.5 ps, on
the layout tool's extraction) nearly all hang below one branch of the root
(889 below ``clkbuf_3_1__f_clk``): 577 below ``clkbuf_8_4_0_clk``, one BUFx12
that drives 11 loads over 238 um of bounding box (311 um routed), so that its
stage takes 89 ps, and 280 below ``clkbuf_8_2_0_clk``. On the placement
estimate the tree builder had reported 25.7 ps of skew and 27.1 ps that
routing may add (CTS-0912).

Trial ``c1`` built the tree of ``route-8``'s placement again with
``-distance_between_buffers 100`` (a tree cell at least every 100 um), so that
no stage drives such a span alone. On the placement estimate the registers'
arrivals then spread over 44.7 ps in place of 58.1, and on the global routes
over 113.6 ps in place of 125.0 (the route's estimate of the clock runs far
from extraction, see above); the global route overflowed in 31 and 28 cells.
Its detailed route (run after the sign-off runs, 6 threads) left the spread
at 73.1 ps on the layout tool's extraction (453.6 to 526.7 ps), against 77.5
in ``route-8``, with 1,542 tree cells in place of 2,440, setup +1.6 ps at SS,
hold +10.1 ps at FF and no marker: the distance limit alone does not bring the
spread under 60 ps, and it was not put in the flow.

Not checked
-----------

The figures above are the layout tool's own. The whole sign-off of
``route-2`` is recorded in ``signoff-1.rst``.
