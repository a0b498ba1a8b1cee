Cell census of the release base
===============================

Run ``cell-census``: ``make census`` (``flow/census.mk``, 4 threads, 40 s) on
the base layout of run ``release-1.0``, commit ``8eae4e6``, whose stage
databases equal those that ``make`` builds from the main branch. It counts
where the cells of the routed base come from and what its hold buffers delay,
to size the hold repair ahead of release 1.1. Nothing in the layout was
changed.

Counting rule
-------------

``scripts/cell_census.py`` reads the component list of every stage DEF.
Cells are counted by LEF class as the stage reports count them: SRAMs
(``BLOCK``), taps (``CORE WELLTAP``), fill and decap (``CORE SPACER``) and end
caps (``ENDCAP``, of which the kit has none) are left out. A final cell belongs
to the earliest stage from which its instance name stands in every later DEF,
resized or not, and the stage's groups go by instance name. The rule gives
exactly the ``placed_cells`` of every stage report, which the script checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Counted cells
     - Left out
   * - floorplan (synthesis)
     - 97,039
     - 11,698 taps, 22 SRAMs
   * - place
     - 120,273
     - as above
   * - cts
     - 127,267
     - as above
   * - global_route
     - 133,632
     - as above
   * - route
     - 133,829
     - as above
   * - eco
     - 134,077
     - as above
   * - hold
     - 134,079
     - as above
   * - final
     - 134,079
     - also 287,188 fill and decap cells

Origin of the final cells
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Group (instance names)
     - Added
     - In the final netlist
   * - floorplan
     - synthesis
     - 97,039
     - 92,707
   * - place
     - spares (``spare_*``)
     - 67
     - 67
   * - place
     - hold buffers (``hold*``)
     - 1
     - 1
   * - place
     - repair
     - 25,853
     - 24,866
   * - cts
     - clock buffers (``clkbuf*``, ``sram_clock_*``)
     - 1,716
     - 1,716
   * - cts
     - hold buffers (``hold*``)
     - 5,388
     - 5,388
   * - cts
     - repair
     - 1,594
     - 1,381
   * - global_route
     - hold buffers (``hold*``)
     - 5,083
     - 5,083
   * - global_route
     - repair
     - 2,423
     - 2,423
   * - route
     - hold buffers (``hold*``)
     - 190
     - 190
   * - route
     - repair
     - 7
     - 7
   * - eco
     - port, clock delay and slew buffers
     - 45
     - 45
   * - eco
     - SRAM hold buffers (``sram_hold_buffer*``)
     - 59
     - 59
   * - eco
     - repair, 3 of them hold buffers
     - 144
     - 144
   * - hold
     - hold buffers (``hold_eco_buffer*``)
     - 2
     - 2
   * - total
     -
     -
     - 134,079

The final netlist holds 10,667 hold buffers, 8.0% of its cells, and all but
196 of them come from the clock tree stage and the global-route stage. The
global-route stage asks only for setup repair, because its estimate had
earlier put the register clock spread at about twice the extracted one. Its setup
repair nevertheless repaired hold as well, in four passes, and the last pass
stopped at the repair's buffer limit::

    [INFO RSZ-0046] Found 337 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 689 hold buffers.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO RSZ-0032] Inserted 157 hold buffers.
    [INFO RSZ-0046] Found 1473 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4233 hold buffers.

These 5,083 buffers are exactly the stage's new ``hold*`` cells in the DEF, and
every one of them is still in the final netlist. Likewise the placement
stage's setup repair added one hold buffer, and the clock tree stage's 5,388
are 43 from its setup repair and 5,345 from its hold repair.

Hold buffers and what they delay
--------------------------------

``scripts/hold_census.tcl`` loads the final database with its extraction at
both corners and the functional constraints (``scan_en`` free, propagated
clocks), as the stage reports read them. It follows each buffer named
``hold*`` or ``hold_eco_buffer*`` forward through other hold buffers to the
pins that the chain delays. A buffer whose chains reach pins of more than one
class is counted apart.

.. list-table::
   :header-rows: 1

   * - End pin
     - Ends
     - Buffers
     - place
     - cts
     - global_route
     - route
     - eco
     - hold
     - Longest chain
   * - scan input (``SI``)
     - 1,009
     - 2,233
     - 0
     - 1,744
     - 372
     - 113
     - 2
     - 2
     - 8
   * - register data (``D``)
     - 982
     - 4,124
     - 1
     - 1,827
     - 2,238
     - 58
     - 0
     - 0
     - 9
   * - SRAM input
     - 1,090
     - 2,547
     - 0
     - 958
     - 1,574
     - 15
     - 0
     - 0
     - 10
   * - clock-gate enable
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - output port
     - 16
     - 34
     - 0
     - 31
     - 1
     - 2
     - 0
     - 0
     - 6
   * - other logic pin
     - 746
     - 1,364
     - 0
     - 471
     - 890
     - 2
     - 1
     - 0
     - 8
   * - more than one class
     -
     - 365
     - 0
     - 357
     - 8
     - 0
     - 0
     - 0
     -

.. list-table:: Buffered ends by the number of buffers in front of them
   :header-rows: 1

   * - Buffers
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Ends
     - 1,487
     - 601
     - 369
     - 204
     - 453
     - 499
     - 182
     - 29
     - 15
     - 4

The chains of five and six buffers are mostly global-route buffers stacked on
clock-tree ones (605 of those 952 ends).

Clock arrivals of the worst ends
--------------------------------

For each class the end with the longest chain and the end with the least hold
slack at FF are shown. The register pair is that of the end's worst hold path
at FF on the final extraction (for a logic pin, the worst path through it).
Arrivals are those of that hold check at each corner, so the launch is early
and the capture late, and the difference is capture minus launch without
CRPR. The same pair was then timed on the clock tree stage's estimate
(``cts.odb``, wires from placement, clock wires at M5's resistance, as
``flow/cts.tcl`` times it) and on the global-route stage's (``global_route.odb``,
``estimate_parasitics -global_routing``). An output port has no capture clock,
and an end launched from an input port shows the arrival at the port budget's
reference register. All figures are in ps::

    clock arrival (ps) of launch and capture register, difference capture minus launch
    class             pick          depth slack FF  timing           launch FF capture FF diff FF launch SS capture SS diff SS
    scan input        longest chain     8     14.8  final                131.0      149.5    18.5     211.6      240.5    28.9
                                                    cts                  137.5      162.1    24.6     222.0      258.6    36.6
                                                    global_route         134.2      158.4    24.2     222.2      257.8    35.6
                      end u_regs.fill_timeout\[11\]$_DFFE_PP_/SI, launched by u_regs.data_word\[1\]$_DFFE_PP_/CLK
    scan input        least slack       1      4.0  final                236.0      284.8    48.8     397.5      461.6    64.1
                                                    cts                  214.6      252.5    37.9     363.5      416.6    53.1
                                                    global_route         262.9      298.0    35.1     438.8      492.3    53.5
                      end u_egress.ln_data\[284\]$_DFFE_PP_/SI, launched by u_egress.gen_entry\[5\].line_data\[395\]$_DFF_P_/CLK
    register data     longest chain     9     41.0  final                131.7      148.0    16.3     214.0      238.2    24.2
                                                    cts                  136.5      158.9    22.4     220.5      254.7    34.2
                                                    global_route         133.1      154.0    20.9     222.1      253.2    31.1
                      end u_regs.data_write$_DFFE_PP_/D, launched by ahb_write
    register data     least slack       1      9.1  final                235.8      281.7    45.9     400.9      466.1    65.2
                                                    cts                  212.5      252.0    39.5     361.2      420.9    59.7
                                                    global_route         257.9      291.5    33.6     439.2      492.4    53.2
                      end u_probe.p6_data\[357\]$_DFF_P_/D, launched by u_probe.p5_data\[357\]$_DFF_P_/CLK
    SRAM input        longest chain    10    102.3  final                224.0      288.9    64.9     379.0      462.2    83.2
                                                    cts                  213.6      265.4    51.8     363.9      425.0    61.1
                                                    global_route         247.3      377.7   130.4     418.8      571.4   152.6
                      end u_store_buffer.g_lane\[2\].u_lane.u_macro/wdata_in[14], launched by u_store_buffer.g_slot\[1\].data_q\[142\]$_DFF_P_/CLK
    SRAM input        least slack       2     14.4  final                248.9      273.7    24.8     401.2      433.2    32.0
                                                    cts                  215.0      260.7    45.7     355.2      415.9    60.7
                                                    global_route         279.8      279.8     0.0     446.0      457.9    11.9
                      end u_packer.gen_sector\[0\].u_ram_low.u_macro/wd_in[214], launched by u_packer.fill_data\[214\]$_DFF_P_/CLK
    output port       longest chain     6     50.3  final                130.6          -       -     209.5          -       -
                                                    cts                  140.4          -       -     224.2          -       -
                                                    global_route         136.2          -       -     223.1          -       -
                      end ahb_resp, launched by u_regs.data_phase$_DFFE_PP_/CLK
    output port       least slack       2     14.5  final                130.2          -       -     212.7          -       -
                                                    cts                  135.3          -       -     219.6          -       -
                                                    global_route         132.3          -       -     220.9          -       -
                      end ahb_rdata[19], launched by u_regs.status_held\[33\]$_DFF_P_/CLK
    other logic pin   longest chain     8     38.8  final                130.8      148.3    17.5     213.0      242.4    29.4
                                                    cts                  137.9      156.3    18.4     223.3      254.1    30.8
                                                    global_route         135.1      152.9    17.8     225.1      255.6    30.5
                      end _114103_/A, launched by u_regs.config_shadow\[9\]$_DFFE_PP_/CLK
    other logic pin   least slack       3     11.2  final                132.1      147.7    15.6     211.8      240.7    28.9
                                                    cts                  143.3      155.8    12.5     227.9      252.9    25.0
                                                    global_route         140.1      151.3    11.2     227.4      252.4    25.0
                      end _111918_/A2, launched by u_regs.fill_timeout\[11\]$_DFFE_PP_/CLK

Estimate against extraction
---------------------------

For every buffered end, the clock difference at FF with CRPR was taken on the
estimate of the stage that added its buffers and on the final extraction. The
table counts the ends whose difference shrank or grew by more than one
``BUFx2`` at FF (12 ps) after routing, and the buffers of that stage in front
of the shrunk ones. The 196 buffers of the other stages were not compared:
one comes from placement, and the rest were placed on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Its hold buffers
     - Compared
     - Ends
     - Median shrink (ps)
     - Ends shrunk
     - Ends grown
     - Buffers on shrunk ends
   * - cts
     - 5,388
     - 5,328
     - 2,776
     - 2.0
     - 443
     - 64
     - 575
   * - global_route
     - 5,083
     - 5,082
     - 1,680
     - 36.7
     - 1,535
     - 1
     - 4,804

The clock tree stage's estimate holds the clock differences of its pairs to
within a few picoseconds of the extraction, and 575 of its 5,388 buffers sit
on ends whose difference shrank by more than a buffer. The
global-route estimate puts capture clocks a median 36.7 ps later against launch
than the extraction does, so 4,804 of the stage's 5,083 buffers repaired
shortfalls that the routed clocks no longer have. The SRAM end with ten
buffers shows it plainly: 130.4 ps of difference on the global-route estimate,
64.9 ps on the extraction and 102.3 ps of hold slack left.

Of the 3,843 buffered ends, 3,477 have more than 15 ps of hold at FF, and 9,383
buffers feed only such ends (4,166 of the clock tree stage, 5,082 of the
global-route stage, 131 of the route stage, 4 others). The least hold slack at
FF of a buffered end is 4.0 ps. The design's worst hold at FF, 3.5 ps, is at
an end without hold buffers.

What was not checked
--------------------

Reloaded as its stage timed it, ``cts.odb`` gives a hold WNS at FF of −0.6 ps
and a setup WNS at SS of +20.7 ps, where the stage reported +10.0 and +21.4 ps.
The stage reports after its last legalization without estimating the wires
again, which likely accounts for it, so the census times the saved placement.
``global_route.odb`` gives −14.7 ps of hold at FF, as its report does, and
−63.7 against −62.5 ps of setup at SS. Buffers that could go were counted, not
removed, and neither setup at SS nor sign-off was run without them. Every
figure at an SRAM input rests on the typical-only SRAM views and is an
estimate.

The base of release 1.1, class by class
---------------------------------------

``make census`` on the base of run ``signoff-8`` (commit ``1c65969`` of the
flow, built from a clean checkout at 8 threads) answers the table above. No
stage before detailed routing repairs hold any more, the routed repairs and
the hold stage take the delay cells HB1 to HB4, and the scan chains visit
their clock leaves from the latest arrival band to the earliest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Group
     - Release 1.0
     - Release 1.1
   * - place
     - repair and spares
     - 24,934
     - 22,718
   * - cts
     - clock buffers
     - 1,716
     - 1,716
   * - cts
     - hold buffers
     - 5,388
     - 0
   * - cts
     - other repair
     - 1,381
     - 2,056
   * - global_route
     - hold buffers
     - 5,083
     - 0
   * - global_route
     - other repair
     - 2,423
     - 4,197
   * - route
     - hold buffers (delay cells)
     - 190
     - 2,759
   * - eco
     - port, clock-delay and slew buffers
     - 45
     - 34
   * - eco
     - SRAM hold buffers
     - 59
     - 478
   * - eco and hold
     - other hold buffers
     - 5
     - 16
   * - final
     - cells
     - 134,079
     - 127,160

.. list-table::
   :header-rows: 1

   * - Class of delayed pin
     - Ends, release 1.0
     - Buffers, release 1.0
     - Ends, release 1.1
     - Buffers, release 1.1
     - Answered by
   * - scan input
     - 1,009
     - 2,233
     - 755
     - 1,002
     - links by arrival band, delay cells, repair on routed clocks
   * - register data
     - 982
     - 4,124
     - 922
     - 1,055
     - repair on routed clocks, delay cells
   * - SRAM input
     - 1,090
     - 2,547
     - 637
     - 637
     - repair on routed clocks, one delay cell an input
   * - clock-gate enable
     - 0
     - 0
     - 0
     - 0
     - 
   * - output port
     - 16
     - 34
     - 19
     - 22
     - repair on routed clocks
   * - other logic pin
     - 746
     - 1,364
     - 52
     - 32
     - no repair on estimated clocks
   * - more than one class
     - 
     - 365
     - 
     - 27
     - 

The census counts 2,775 cells named ``hold*`` in front of 2,385 ends, and the
ECO stage's 478 SRAM hold buffers (``sram_hold_buffer*``) come on top, so the
final netlist holds 3,253 hold cells against 10,667. No stage estimate remains
to compare: every hold cell was placed on extracted wires. 1,844 of the
buffered ends still have more than 15 ps of hold at FF, and 2,090 route-stage
cells feed only such ends. The route stage repairs on the layout tool's
extraction, and its delay cells come in steps of 12 to 33 ps at FF, so part of
that surplus is the step and part the extraction. It was not reduced further.
