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

.. figure:: route.png

   Run ``route-2``: signal wires on M5 to M7 (vertical M5 and M7, horizontal
   M6), supplies left out.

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

Not checked
-----------

The figures above are the layout tool's own. The whole sign-off of
``route-2`` is recorded in ``signoff-1.rst``.
