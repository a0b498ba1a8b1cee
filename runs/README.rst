Runs
====

Every run that decided something is listed here, failed ones too, with a
record of its cause and fix. Figures are from the flow's own reports:
placement is judged after scan stitching, spare cells and repair, and routing
by the trial global route of that placement (25% of every layer held back,
but for M6 and M7 in runs ``reserve-15`` and ``reserve-10``).
Setup slack is at SS with ideal clocks and wires estimated from placement.
Hold, detailed routing and DRC were not run before run ``cts-1``. The SRAM views
are typical only, so every slack through them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Stage reached
     - Cells after synthesis
     - Placed cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - Record
   * - ``first``
     - full, ``SB_ENTRIES`` = 64
     - none, first run on the real RTL
     - trial global route, equivalence without a verdict
     - 117,027
     - 137,705
     - 21,864
     - −79.1
     - −33,703
     - not run
     - 23,914
     - ``first.rst``, ``equivalence.rst``
   * - ``base``
     - commit 9b6a4e9, ``SB_ENTRIES`` = 64
     - none; equivalence with x of the reference free
     - trial global route, equivalence passed
     - 115,811
     - 137,817
     - 21,803
     - −60.2
     - −22,455
     - not run
     - 33,161
     - ``base.rst``, ``equivalence.rst``
   * - ``grid``
     - as ``base``
     - M6 straps at 12 um, under M8
     - trial global route
     - 115,811
     - 137,041
     - 21,736
     - −80.8
     - −29,867
     - not run
     - 31,356
     - ``grid.rst``
   * - ``packer``
     - as ``base``
     - and the packer at the east end
     - trial global route
     - 115,811
     - 137,555
     - 21,698
     - −73.4
     - −17,303
     - not run
     - 16,695
     - ``packer.rst``
   * - ``fence`` (failed)
     - as ``base``
     - and bank registers fenced to their channels
     - trial global route
     - 115,811
     - 143,186
     - 22,247
     - −61.1
     - −331
     - not run
     - 333,769
     - ``fence.rst``
   * - ``fence-band`` (failed)
     - as ``base``
     - and the fences widened over the band
     - trial global route
     - 115,811
     - 140,836
     - 22,113
     - −119.5
     - −7,174
     - not run
     - 313,457
     - ``fence.rst``
   * - ``fence-sram`` (failed)
     - as ``base``
     - and only the SRAM-side registers fenced to the channels
     - trial global route
     - 115,811
     - 146,126
     - 22,517
     - −93.4
     - −9,194
     - not run
     - 106,468
     - ``fence.rst``
   * - ``rtl40``
     - ``SB_ENTRIES`` = 40 and cell reductions, uncommitted (83e630f29ee2)
     - the flow of ``packer``
     - trial global route, equivalence passed
     - 97,433
     - 117,974
     - 18,170
     - −3.9
     - −3.9
     - not run
     - 37,002
     - ``rtl40.rst``
   * - ``weights-6`` (failed)
     - as ``rtl40``
     - and the nets of the hot-page SRAM pins weighted 6 in placement
     - trial global route
     - 97,433
     - 120,620
     - 18,422
     - +5.7
     - 0
     - not run
     - 247,474
     - ``channels.rst``
   * - ``weights-10`` (failed)
     - as ``rtl40``
     - and those nets weighted 10
     - trial global route
     - 97,433
     - 121,625
     - 18,573
     - +26.3
     - 0
     - not run
     - 300,106
     - ``channels.rst``
   * - ``placer-reserve`` (failed)
     - as ``rtl40``
     - and the placer given the 25% routing reserve
     - trial global route
     - 97,433
     - 118,230
     - 18,268
     - +0.1
     - 0
     - not run
     - 53,565
     - ``channels.rst``
   * - ``blockage``
     - as ``rtl40``
     - and the bank channels held to 10% cell density
     - trial global route
     - 97,433
     - 118,407
     - 18,290
     - −26.3
     - −46.5
     - not run
     - 38,363
     - ``channels.rst``
   * - ``density``
     - as ``rtl40``
     - and a placement density of 0.45
     - trial global route
     - 97,433
     - 119,720
     - 18,445
     - −16.5
     - −36.0
     - not run
     - 24,126
     - ``channels.rst``
   * - ``density-35``
     - as ``rtl40``
     - and a placement density of 0.35
     - trial global route
     - 97,433
     - 124,083
     - 18,747
     - +10.3
     - 0
     - not run
     - 23,984
     - ``channels.rst``
   * - ``channels``
     - as ``rtl40``
     - both the channel blockages and the density of 0.45
     - trial global route
     - 97,433
     - 120,442
     - 18,735
     - −3.6
     - −6.8
     - not run
     - 14,175
     - ``channels.rst``
   * - ``reserve-15``
     - as ``rtl40``
     - the placement of ``channels``, 15% reserve on M6 and M7
     - trial global route
     - 97,433
     - 120,442
     - 18,735
     - −3.6
     - −6.8
     - not run
     - 3,837
     - ``channels.rst``
   * - ``reserve-10``
     - as ``rtl40``
     - the placement of ``channels``, 10% reserve on M6 and M7
     - trial global route
     - 97,433
     - 120,442
     - 18,735
     - −3.6
     - −6.8
     - not run
     - 280
     - ``channels.rst``
   * - ``cts-6``
     - as ``base``
     - clock tree with the SRAM clock pins on the register tree, repair at SS
       and FF with a 10 ps hold margin
     - global route, stopped on overflow
     - 115,811
     - 163,701
     - 24,414
     - −115.7
     - −36,763
     - +10.0 at FF
     - 23,199
     - ``cts-1.rst``, ``global-route-1.rst``
   * - ``cts-7``
     - ``SB_ENTRIES`` = 40, the placement of 12:44 (before ``channels``)
     - as ``cts-6``
     - global route, stopped by the router on congestion
     - 97,433
     - 133,109
     - 19,727
     - −3.1
     - −19.3
     - +10.0 at FF
     - 23,182
     - ``cts-1.rst``, ``global-route-1.rst``
   * - ``cts-8``
     - 40 entries, placement of ``channels``
     - clock tree on the committed placement
     - clock tree, stopped: taps under the channel blockages
     - 97,433
     - 120,442
     - 18,734.7
     - 
     - 
     - 
     - 
     - ``route.rst``
   * - ``cts-9``
     - as ``cts-8``
     - channel blockages removed at the clock tree
     - clock tree; trial global route
     - 97,433
     - 136,552
     - 
     - −92.9
     - −15,305
     - +10.0 at FF
     - 352 gcells (493 tracks), 10% reserve on M6 and M7
     - ``route.rst``
   * - ``cts-10``
     - ``ln_`` register under eight gates (not kept)
     - ``scan_en`` setup left to shift
     - clock tree
     - 98,001
     - 137,307
     - 20,117.3
     - −31.0
     - −134.8
     - +3.2 at FF
     - 
     - ``route.rst``
   * - ``cts-11``
     - ``ln_ready`` selects the load at the register
     - as ``cts-10``
     - clock tree; global routes 4 to 7
     - 97,433
     - 139,904
     - 20,243.3
     - +21.2
     - 0
     - +10.0 at FF
     - 551 gcells (652 tracks) in ``global-route-4``, 75 gcells (81 tracks) in ``global-route-7``
     - ``route.rst``
   * - ``route-1``
     - as ``cts-11``
     - global route of ``global-route-5`` with its overflow, hold repair on it
     - detailed route, 28 markers between regfiles
     - 97,433
     - 157,116
     - 21,908.4
     - +14.3 extracted
     - 0
     - +7.7 at FF, extracted
     - 394 gcells after repair
     - ``route.rst``
   * - ``cts-12``
     - as ``cts-11``
     - chains ordered by clock leaf after the tree
     - clock tree
     - 97,433
     - 132,404
     - 
     - +31.0
     - 0
     - +10.0 at FF
     - 
     - ``route.rst``
   * - ``route-2``
     - as ``cts-11``, commit ``bf3a1ea``
     - macros 72 nm apart, chains by leaf, global route repairs setup alone
     - GDS, 0 router markers
     - 97,433
     - 134,734
     - 19,942.1
     - +5.8 extracted
     - 0
     - +10.1 at FF, extracted
     - 258 gcells after repair
     - ``route.rst``, ``signoff-1.rst``
   * - ``signoff-1``
     - as ``route-2``
     - whole sign-off of ``route-2``
     - sign-off, SIGNOFF FAIL on DRC, IR, port buffers and shift hold
     - 97,433
     - 134,734
     - 19,942.1
     - +6.3 at SS (``func``)
     - 0
     - +1.7 at FF (``func``), −151.6 (``shift``)
     - 
     - ``signoff-1.rst``
   * - ``route-3``
     - as ``cts-11``, commit ``feb0772``
     - grid with M7 straps, SRAM straps doubled, port buffers by ECO
     - GDS, 0 router markers
     - 97,433
     - 137,270
     - 
     - +1.5 extracted
     - 0
     - +9.9 at FF, extracted
     - 220 gcells after repair
     - ``route.rst``
   * - ``route-4``
     - as ``cts-11``, commit ``c9e34a4``
     - M5 straps of the two nets apart, route update with 200 rounds, constraints read on extracted wires
     - GDS, 0 router markers; slack and electrical in sign-off (``signoff-r4``)
     - 97,433
     - 139,016
     - 20,410.9
     - +1.1 extracted; +17.8 in sign-off
     - 0
     - +10.1 at FF, extracted; +1.3 in sign-off
     - 27 gcells before repair, 70 after
     - ``route.rst``
   * - ``route-5``
     - as ``cts-11``, commit ``0a6b9e6``
     - regfile grid with M5 straps at 0.48 um, output port buffers beside their gates
     - GDS, 0 router markers
     - 97,433
     - 138,872
     - 20,483.9
     - −23.0 extracted (``mq_ready``)
     - −23.0
     - +9.7 at FF, extracted
     - 100 gcells before repair, 102 after
     - ``route.rst``
   * - ``route-6``
     - as ``route-5``, ECO stage of commit ``5da63b4``
     - two delay buffers on the clock of ``u_egress.eg_miss_ready``
     - GDS, 0 router markers; whole sign-off ``signoff-2``
     - 97,433
     - 138,881
     - 20,484.5
     - +0.6 extracted
     - 0
     - +10.0 at FF, extracted
     - as ``route-5``
     - ``route.rst``, ``signoff-2.rst``
   * - ``signoff-2``
     - as ``route-6``
     - whole sign-off of ``route-6``, stopped after IR drop
     - sign-off, hold and IR drop failed; 21 checks passed, 7 not run
     - 97,433
     - 138,881
     - 20,484.5
     - +6.0 at SS (``func``)
     - 0
     - −2.3 at FF (``func``, ``shift``), 2 ends
     - 
     - ``signoff-2.rst``
   * - ``route-7``
     - as ``route-5``, ECO stage of commit ``73afbb4``
     - and delay buffers at 162 SRAM inputs short of 20 ps of hold
     - GDS, 0 router markers; whole sign-off ``signoff-3``
     - 97,433
     - 139,043
     - 20,496.3
     - +0.6 extracted
     - 0
     - +10.0 at FF, extracted
     - as ``route-5``
     - ``route.rst``
   * - ``signoff-3``
     - as ``route-7``
     - whole sign-off of ``route-7``
     - sign-off, SIGNOFF OPEN: 27 checks pass, VSS drop 3.26% open
     - 97,433
     - 139,043
     - 20,496.3
     - +5.3 at SS (``func``)
     - 0
     - +2.8 at FF (``func``, ``shift``)
     - 
     - ``signoff-3.rst``
   * - ``t10``
     - as ``route-6``, ``PACKER_CHANNEL`` 20 um (trial, not committed)
     - north-east SRAM row 20 um further east
     - GDS, 0 router markers
     - 97,433
     - 134,012
     - 20,005.3
     - +1.3 extracted
     - 0
     - +10.1 at FF, extracted (route stage)
     - 9 gcells before repair, 7 after
     - ``route.rst``
   * - ``route-8``
     - as ``route-7``, flow of commit ``4ed192b``
     - packer channel 20 um, M7 straps over the regfiles and the remap SRAM
     - GDS, 0 router markers
     - 97,433
     - 132,785
     - 20,013.7
     - +3.1 extracted
     - 0
     - +10.0 at FF, extracted
     - 19 gcells before repair, 18 after
     - ``route.rst``
   * - ``g1``, ``g2``, ``g3``, ``p1``
     - as ``t10`` and ``route-8``
     - router rounds, reserve over rows only, no timing weights, routability-driven placement
     - global route
     - 97,433
     - 
     - 
     - −63.2 to +4.1
     - 
     - 
     - 9 to 696 before repair, 7 to 736 after
     - ``route.rst``
   * - ``c1``
     - as ``route-8``
     - a tree cell at least every 100 um
     - global route
     - 97,433
     - 
     - 
     - +4.4
     - 
     - 
     - 31 before repair, 28 after
     - ``route.rst``
   * - ``signoff-4``
     - as ``route-8``
     - whole sign-off of ``route-8``, stopped after 4,109 s
     - sign-off, hold at FF failed, IR drop passed (VSS 1.35%)
     - 97,433
     - 132,785
     - 
     - +15.5 at SS (``func``)
     - 0
     - −11.0 at FF, 149 ends
     - 
     - ``signoff-4.rst``
   * - ``h1`` to ``h3``
     - as ``route-8``
     - hold stage on OpenROAD's extraction
     - hold stage, 0 router markers
     - 97,433
     - 
     - 
     - −5.8 on OpenROAD's extraction
     - 
     - +1.0, −3.5, +2.9 at FF on OpenROAD's extraction
     - 
     - ``signoff-4.rst``
   * - ``route-9``
     - as ``route-8``, hold stage of commit ``0d4f586``
     - 257 delay buffers on short paths, timed on OpenROAD's extraction
     - GDS, 0 router markers; whole sign-off ``signoff-5``
     - 97,433
     - 133,042
     - 20,032
     - −5.8 on OpenROAD's extraction (the layout tool's reading of the port budgets)
     - 0
     - +2.9 at FF on OpenROAD's extraction
     - as ``route-8``
     - ``signoff-4.rst``
   * - ``signoff-5``
     - as ``route-9``
     - whole sign-off of ``route-9``
     - sign-off, SIGNOFF PASS: 28 checks pass
     - 97,433
     - 133,042
     - 20,032
     - +15.3 at SS (``func``)
     - 0
     - +3.0 at FF (``func``, ``shift``)
     - 
     - ``signoff-5.rst``
   * - ``k1``
     - as ``route-9``
     - clock trunk along the band with eight taps, local trees below them
     - hold stage, 0 router markers
     - 97,433
     - 
     - 
     - −34.4 on OpenROAD's extraction
     - 
     - +8.4 at FF on OpenROAD's extraction, no hold buffers
     - 122 before repair, 116 after
     - ``clock-tree.rst``
   * - ``ci11``
     - ``7e2ccdc`` (egress reads guarded), cells without an FF arc barred
     - CI trial, flow to placement
     - placement
     - 
     - 122,078
     - 
     - −15.4
     - −24.9
     - 
     - 
     - ``ci.rst``
   * - ``correl-1``
     - commit ``bc29d10``
     - sign-off's timing group alone on that commit's base layout; the flow timed on both extractions
     - sign-off, slack passes (36 items)
     - 
     - 133,042
     - 20,032
     - +15.3 at SS (``func``)
     - 0
     - +3.0 at FF (``func``)
     - 
     - ``correlation.rst``
   * - ``correl-2``
     - as ``correl-1``
     - route, ECO, hold and finish stages again, each reporting on OpenROAD's extraction
     - fill, 0 router markers
     - 
     - 133,042
     - 20,032
     - −5.8 on OpenROAD's extraction (the layout tool's reading of the port budgets)
     - 0
     - +2.9 at FF on OpenROAD's extraction
     - 
     - ``correlation.rst``
   * - ``views-1``
     - as ``route-9``
     - hand-off views at SS, TT and FF, both modes
     - views, ``check-views`` passes
     - 
     - 133,042
     - 
     - 
     - 
     - 
     - 
     - ``views-1.rst``
   * - ``route-10``
     - commit ``63c0a17`` (promotion controller rewritten), flow of ``3954893``
     - four core-clock spare flops beside the register block; the ECO stage reads every late input path first
     - GDS, 0 router markers
     - 97,061
     - 120,273 placed, 134,077 routed
     - 20,298
     - −4.8 on OpenROAD's extraction (the port budgets as the flow reads them)
     - −5.4
     - +3.0 at FF on OpenROAD's extraction
     - 5 before repair, 18 after
     - ``clock-tree.rst``, ``signoff-6.rst``
   * - ``regions-1``
     - as ``route-10``
     - wide clock gates cloned by 100 um region ahead of the tree
     - detailed route, 0 router markers
     - 97,061
     - 
     - 
     - −3.6 on OpenROAD's extraction, before the ECO stage
     - −5.2
     - −0.4 at FF, before the hold stage
     - 20 before repair, 20 after
     - ``clock-tree.rst``
   * - ``views-2``
     - as ``route-10``
     - hand-off views at SS, TT and FF, both modes
     - views, ``check-views`` passes
     - 
     - 134,077
     - 
     - 
     - 
     - 
     - 
     - ``views-2.rst``
   * - ``signoff-6``
     - as ``route-10``, commit ``c0179c3``
     - whole sign-off of ``route-10``
     - sign-off, SIGNOFF FAIL: 27 checks pass, port skew fails at one register
     - 97,039
     - 134,077
     - 20,298
     - +12.3 at SS (``func``)
     - 0
     - +3.0 at FF (``func``, ``shift``)
     - 
     - ``signoff-6.rst``
   * - ``route-11``
     - as ``route-10``, flow of ``007f4d1``
     - ECO stage again: a buffer beside a weak driver on a late input path, clock delay kept within the port skew bound
     - GDS, 0 router markers
     - 97,061
     - 120,273 placed, 134,079 routed
     - 20,298
     - −4.9 on OpenROAD's extraction (the port budgets as the flow reads them)
     - −5.6
     - +3.5 at FF on OpenROAD's extraction
     - 5 before repair, 18 after
     - ``signoff-6.rst``, ``signoff-7.rst``
   * - ``signoff-7``
     - as ``route-11``, commit ``622eeb0``
     - whole sign-off of ``route-11``
     - sign-off, SIGNOFF PASS: 28 checks pass; ``check-clock`` fails (62.5 ps)
     - 97,039
     - 134,079
     - 20,298
     - +10.2 at SS (``func``)
     - 0
     - +3.6 at FF (``func``, ``shift``)
     - 
     - ``signoff-7.rst``
   * - ``change-1``
     - patched sources, built by hand
     - both late changes on a copy of the base of the time
     - GDS, 0 router markers
     - 
     - 186 cells added
     - 
     - −103.8, later −72.4, on OpenROAD's extraction
     - −1,901.3
     - +3.4 at FF
     - 
     - ``change-1.rst``
   * - ``change-2``
     - ``make eco-sources`` at ``4a48de2``
     - both late changes on ``route-11``
     - GDS, 0 router markers
     - 98,186 (patched synthesis)
     - 207 cells added, 3 moved
     - 
     - −72.4 on OpenROAD's extraction
     - −1,241.2
     - +3.5 at FF
     - 
     - ``change-2.rst``
   * - ``signoff-eco-1``
     - patched sources, layout of ``change-2`` before ``4a48de2``
     - whole sign-off of ``wcb_eco``, stopped after its logic checks
     - ``rtl`` and ``equiv`` fail at two flags, ``electrical`` at one port
     - 98,186
     - 
     - 
     - 
     - 
     - 
     - 
     - ``change-2.rst``
   * - ``signoff-eco-2``
     - layout of ``4a48de2``
     - whole sign-off of ``wcb_eco``, stopped before its layout checks
     - logic checks pass, ``electrical`` fails at ``ahb_wdata[4]``
     - 98,186
     - 
     - 
     - −71.6 at SS
     - 
     - 
     - 
     - ``change-2.rst``
   * - ``signoff-eco-3``
     - layout of ``bd43b35`` (``change-2``)
     - whole sign-off of ``wcb_eco``
     - sign-off, SIGNOFF OPEN: 28 checks pass, slack open on its pending row
     - 98,186
     - 207 cells added, 3 moved
     - 
     - −71.6 at SS (``func``), 46 endpoints
     - −1,220
     - +3.6 at FF (``func``)
     - 
     - ``signoff-eco-3.rst``
   * - ``change-3``
     - ``make eco-sources`` at ``78493d2``
     - both late changes on ``route-11``, the allocation hold's crossing and join rebuilt
     - GDS, 0 router markers
     - 98,186 (patched synthesis)
     - 223 cells added, 3 moved, 2 removed
     - 20,318.6
     - −4.9 on OpenROAD's extraction, on the base's output ports; +3.7 at the head registers' clock gate
     - −5.6
     - +3.4 at FF
     - 
     - ``change-3.rst``
   * - ``signoff-eco-4``
     - layout of ``change-3``, commit ``78493d2``
     - ``--only frozen,slack,clocks,electrical,placement``, stopped while clocks ran
     - frozen, placement and electrical pass; slack fails only on its stale pending row
     - 
     - 
     - 
     - +1.8 at SS (``func``)
     - 0
     - +3.5 at FF
     - 
     - ``change-3.rst``
   * - ``signoff-eco-5``
     - layout of ``change-3``, commit ``945525c``
     - ``--only slack --record``, the pending row removed
     - slack passes, 36 of 36 items
     - 
     - 
     - 
     - +1.8 at SS (``func``), ``chosen_index[0]``
     - 0
     - +3.5 at FF (``func``)
     - 
     - ``change-3.rst``
   * - ``release-1.0``
     - commit ``8eae4e6``, a clean checkout (layouts built at ``de31543``)
     - ``make signoff RELEASE=1``: both revisions to GDS, release runs, own checks and views
     - sign-off, SIGNOFF PASS on ``wcb`` (29 checks) and ``wcb_eco`` (30 checks); ``check-clock`` fails (62.5 ps)
     - 97,039 and 98,164
     - 134,079 and 134,300
     - 20,297.9 and 20,318.6
     - +10.2 and +1.8 at SS (``func``)
     - 0
     - +3.6 and +3.5 at FF (``func``)
     - 5 before repair, 18 after
     - ``release-1.0.rst``
   * - ``correl-3``
     - release-1.0 base layout, commit ``8eae4e6``
     - the final database timed in both timers, with one or both corners, ``scan_en`` free or held and the SPEF read before or around the constraints, then the stage reports moved to OpenROAD's timer
     - final stage report
     - 
     - 134,079
     - 20,297.9
     - −4.9 before, +7.8 after (sign-off +10.2 at SS, ``func``)
     - −5.6 before, 0 after
     - +3.5 before, +3.6 after at FF (sign-off +3.6)
     - 
     - ``correlation.rst``
   * - ``cell-census``
     - release-1.0 base layout, commit ``8eae4e6``
     - ``make census``: the cells of every stage and what each hold buffer delays
     - census of the final netlist
     - 97,039
     - 134,079
     - 20,297.9
     - 
     - 
     - 10,667 hold buffers in front of 3,843 ends
     - 
     - ``cell-census.rst``
   * - ``hold-1``
     - as ``release-1.0``
     - no double-width rule on the clock nets; hold set aside during setup repair after global route
     - final database
     - 97,039
     - 130,142
     - 
     - −5.6 at SS (layout tool's timer)
     - 
     - +3.1 at FF
     - 77 before repair, 73 after
     - ``clock-tree.rst``
   * - ``hold-2``
     - as ``release-1.0``
     - as ``hold-1``, and no hold repair at the tree stage
     - final database
     - 97,039
     - 128,875
     - 
     - +4.7 at SS (layout tool's timer)
     - 
     - +3.1 at FF
     - 13 before repair, 13 after
     - ``clock-tree.rst``
   * - ``hold-3``
     - as ``release-1.0``
     - as ``hold-2``, with delay cells HB1 to HB4 for the routed repair and the hold stage
     - final database
     - 97,039
     - 127,961
     - 
     - +4.9 at SS (layout tool's timer)
     - 
     - +4.9 at FF
     - 13 before repair, 13 after
     - ``clock-tree.rst``
   * - ``tree-routed``
     - as ``release-1.0``
     - as ``hold-3``, and the routed tree evened out again by the router
     - detailed route; the round was undone
     - 97,039
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock-tree.rst``
   * - ``tree-scale``
     - as ``release-1.0``
     - clock layers priced 1.25 times higher at the tree stage
     - global route, stopped: 2,408 clock buffers
     - 97,039
     - 123,027
     - 
     - 
     - 
     - 
     - 10 before repair, 10 after
     - ``clock-tree.rst``
   * - ``tree-distance``
     - as ``release-1.0``
     - at most 60 um between the tree's cells
     - clock tree, stopped: 2,612 clock buffers
     - 97,039
     - 122,827
     - 
     - 
     - 
     - 
     - 
     - ``clock-tree.rst``
   * - ``hold-4``
     - as ``release-1.0``
     - as ``hold-3``, delay cells also in the ECO stage, hold set aside during the tree stage's setup repair, scan links by clock arrival band
     - final database
     - 97,039
     - 125,363
     - 
     - −1.2 at SS (layout tool's timer)
     - 
     - +3.1 at FF
     - 19 before repair, 20 after
     - ``clock-tree.rst``
   * - ``hold-5``
     - as ``release-1.0``
     - as ``hold-4`` with the double-width rule of the clock nets kept
     - final database
     - 97,039
     - 127,160
     - 
     - −4.5 at SS (layout tool's timer)
     - 
     - +3.3 at FF
     - 6 before repair, 14 after
     - ``clock-tree.rst``
   * - ``signoff-8``
     - commit ``0752bed`` of a clean checkout (layout built at ``1c65969``, 8 threads)
     - ``make signoff-base``: the release 1.1 base to GDS, sign-off with ``--record``, own checks and views
     - sign-off, SIGNOFF PASS (28 checks); ``check-clock`` fails (62.2 ps)
     - 97,039
     - 127,160
     - 19,533.4
     - +7.3 at SS (``func``)
     - 0
     - +3.3 at FF
     - 6 before repair, 14 after
     - ``release-1.1.rst``
   * - ``change-4``
     - base of ``signoff-8``, both late changes at ``a11f04b``
     - the allocation hold's scripts of release 1.0 with a fold for a forced net of several loads
     - ECO layout
     - 
     - 127,375
     - 
     - −22.8 at SS (OpenROAD's timer), the head registers' clock gate
     - 
     - +3.3 at FF
     - 
     - ``release-1.1.rst``
   * - ``change-5``
     - as ``change-4``
     - trials ``eco1`` to ``eco8``: larger or sparser repeaters, copies of the enable's inputs, an inverting twin of the lookup, an AO221 and inverter in place of the AOI221, base cells sized up by placement estimates
     - ECO layout
     - 
     - 
     - 
     - −20.9 at best, −30.4 at worst
     - 
     - 
     - 
     - ``release-1.1.rst``
   * - ``change-6``
     - as ``change-4``, commit ``4c8072e``
     - a setup stage after both changes repairs on extracted wires, base cells included, margin 10 ps on the layout tool's extraction (trial ``eco9``; 25 ps in ``eco10`` added 196 cells)
     - ECO layout
     - 
     - 127,458
     - 
     - +2.9 at SS (OpenROAD's timer), the head registers' clock gate
     - 0
     - +3.3 at FF
     - 
     - ``release-1.1.rst``
   * - ``signoff-eco-6``
     - commit ``598ac78`` of the same checkout (ECO layout of ``change-6``)
     - ``make signoff-eco``: the ECO revision's sign-off with ``--record``, own checks and views
     - sign-off, SIGNOFF PASS (29 checks, frozen 7 of 7)
     - 98,164
     - 127,458
     - 19,563
     - +2.9 at SS (``func``), head registers' clock gate
     - 0
     - +3.3 at FF
     - 
     - ``release-1.1.rst``
   * - ``release-1.1a``
     - commits ``0752bed`` (base) and ``24fa230`` (ECO revision) of the same checkout
     - ``make signoff-base RELEASE=1`` and ``make signoff-eco RELEASE=1``
     - base: SIGNOFF PASS (29 checks, record 18 of 18); ``check-clock`` fails (62.2 ps). The ECO revision's run was cut off with the machine, which was replaced: no result
     - 97,039
     - 127,160
     - 19,533.4
     - +7.3 at SS (``func``)
     - 0
     - +3.3 at FF
     - 6 before repair, 14 after
     - ``release-1.1.rst``
   * - ``release-1.1``
     - commit ``db41625``, a fresh clone with an empty build folder on the replaced machine, 8 threads
     - ``make signoff RELEASE=1``: both revisions to GDS, release runs, own checks and views
     - base: SIGNOFF PASS (29 checks, record 18 of 18), ``check-clock`` fails (62.2 ps); ECO revision: SIGNOFF PASS (30 checks, frozen 7 of 7, record 18 of 18), equivalence, scan shift and ECO size pass
     - 97,039 and 98,164
     - 127,160 and 127,458
     - 19,533.4 and 19,562.9
     - +7.3 and +2.9 at SS (``func``)
     - 0
     - +3.3 and +3.3 at FF
     - 6 before repair, 14 after (base)
     - ``release-1.1.rst``
   * - ``view-probe-1``
     - base layout of ``release-1.1``, probe of commit ``74e9534``
     - ``make view-probe``: the inputs' setup in the block, rising, falling and the worse, with ``st_ready`` at 5 fF and at its max_capacitance, and with its load's arcs disabled, beside the views' figures, one corner a session
     - probe of the timing views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``doc/integration.rst``
   * - ``view-probe-2``
     - ECO layout of ``release-1.1``, probe of commit ``74e9534``
     - ``make view-probe LAYOUT=build/wcb_eco``: the inputs' setup in the block, rising, falling and the worse, with ``st_ready`` at 5 fF and at its max_capacitance, and with its load's arcs disabled, beside the views' figures, one corner a session
     - probe of the timing views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``doc/integration.rst``
   * - ``setup-path-1``
     - base layout of ``release-1.1``
     - a timer session at SS, one corner loaded (``flow/view_corner.tcl`` with the SPEF of the views and ``constraints/func.sdc``): ``report_checks -path_delay max -through [get_ports ln_ready]``
     - path report
     - 
     - 
     - 
     - +8.9 at SS (flow's extraction)
     - 
     - 
     - 
     - ``release-1.1.rst``
   * - ``margin-12``
     - commit ``6c9075a`` of the working checkout, empty build folder, 8 threads
     - ``make gds SETUP_MARGIN=12`` (setup repaired to a 12 ps margin at the tree, global-route and routed stages), then ``signoff run --only slack,clocks``
     - GDS; partial sign-off, slack 36 of 36 and clocks 16 of 16 pass
     - 97,039
     - 126,154
     - 19,571.4
     - +13.5 at SS (sign-off, ``func``)
     - 0
     - +3.7 at FF
     - 7 before repair, 12 after
     - ``release-1.1.rst``
   * - ``margin-12-eco``
     - base of ``margin-12``
     - ``make eco-synth eco-layout SETUP_MARGIN=12``: both changes and the setup stage on that base, then ``signoff run --only slack,frozen,power``
     - ECO layout; ``check-eco-size`` passes (211 added); sign-off FAIL on ``frozen`` alone (except list of the release's base), slack and power pass
     - 98,186
     - 126,363
     - 
     - +12.9 at SS (sign-off, ``func``; +14.0 on OpenROAD's timer)
     - 0
     - +3.7 at FF
     - 
     - ``release-1.1.rst``
   * - ``repair-1``
     - commit ``5937cda``, the repairs of seven faults
     - ``make gds`` at 8 threads from an empty build folder, setup repaired to a margin of 12 ps
     - GDS; final report setup +25.7 ps at SS and hold +3.6 ps at FF on OpenROAD's timer
     - 96,777
     - 127,571
     - 19,619.5
     - −22.3 placed; +23.7 at SS in sign-off (``signoff-9``)
     - 0
     - +3.6 at FF
     - 7 before repair, 10 after
     - ``repair-1.rst``
   * - ``repair-1-eco``
     - base of ``repair-1``
     - ``make eco-synth eco-layout``: both changes and the setup stage on that base
     - GDS; ``check-eco-size`` passes (214 added, 0.006% moved or removed); ``frozen`` passes with the new except list
     - 
     - 127,784
     - 19,639.2
     - +26.5 at SS (final report)
     - 0
     - +3.6 at FF
     - 
     - ``repair-1.rst``
   * - ``signoff-9``
     - commit ``e938ff2``, layout of ``repair-1``
     - ``make signoff-base``: sign-off with ``--record``, own checks and views
     - SIGNOFF OPEN (27 checks pass; goals open on ``bench_min_store_gbps`` and ``bench_min_cold_gbps``); ``check-clock`` fails (67.1 ps)
     - 96,755
     - 127,571
     - 19,619.5
     - +23.7 at SS (``func``)
     - 0
     - +3.6 at FF
     - 
     - ``repair-1.rst``
   * - ``signoff-eco-7``
     - commit ``f782adb``, layout of ``repair-1-eco``
     - ``make signoff-eco``: sign-off with ``--record``, ``equivalence-eco``, ``scan-shift-eco``, ``check-eco-size`` and views
     - SIGNOFF OPEN (28 checks pass, ``frozen`` among them; goals open on the three store-rate limits); the project's checks pass
     - 
     - 127,784
     - 19,639.2
     - +24.1 at SS (``func``)
     - 0
     - +3.6 at FF
     - 
     - ``repair-1.rst``
   * - ``diag-store-7``
     - commit ``e938ff2``
     - the workload at seed 7 in a scratch copy of the bench that prints the store buffer's decision signals around the cycles in which ``st_ready`` is low, not committed
     - cause of the three low cycles found (see ``signoff/pending``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-1.rst``
   * - ``mut-ft``
     - commit ``f782adb``
     - ``signoff run signoff/wcb.toml --only mutants`` with ``fill_timeout`` in the bench
     - mutants pass, 28 of 30 and 20 of 20; the fill timeout's bit 13 still survives
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-1.rst``
   * - ``bench-l22``, ``bench-l22e``
     - commit ``a53a7d1``
     - ``signoff run --only bench`` on the base and on the ECO revision's patched sources
     - both 16 of 16 items; ``store_gbps`` 57.603 to 57.606, ``cold_gbps`` 57.606 on each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-2.rst``
   * - ``repair-2``
     - commit ``2df150a``, the cold-stream rate and the flush's last cycle repaired
     - ``make gds`` at 8 threads, the stages up to detailed routing at ``a53a7d1``; the routed-database stage delays the clocks of registers at the end of late register paths
     - GDS; final report setup +22.9 ps at SS and hold +3.3 ps at FF on OpenROAD's timer
     - 97,130
     - 126,845
     - 19,699.7
     - +6.4 placed; +20.1 at SS in sign-off (``signoff-10``)
     - 0
     - +3.3 at FF
     - 291 before repair, 402 after
     - ``repair-2.rst``
   * - ``repair-2-eco``
     - base of ``repair-2``
     - ``make eco-synth eco-layout``: both changes and the setup stage on that base
     - GDS; final report setup +23.1 ps at SS and hold +3.3 ps at FF
     - 
     - 127,076
     - 
     - +23.1 at SS (final report)
     - 0
     - +3.3 at FF
     - 
     - ``repair-2.rst``
   * - ``frozen-r2``, ``frozen-r2b``
     - commit ``2df150a``, layout of ``repair-2-eco``
     - ``signoff run signoff/wcb_eco.toml --only frozen``, before and after the except list names the new base's cells
     - fail (31 changes not listed, 7 stale names), then pass, 7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-2.rst``
   * - ``signoff-10``
     - commit ``2df150a``, layout of ``repair-2``
     - ``make signoff-base``: sign-off with ``--record``, own checks and views
     - SIGNOFF FAIL, only because two open-item rows named goals that now pass; 27 checks pass, and every goal is met; ``check-clock`` fails (70.1 ps)
     - 97,108
     - 126,845
     - 19,700
     - +20.1 at SS (``func``)
     - 0
     - +3.3 at FF
     - 
     - ``repair-2.rst``
   * - ``bench-flc``
     - commit ``f9be681``
     - ``signoff run --only bench`` with ``flush_last_cycle`` in the run of seed 17
     - 16 of 16 items; ``bench_store_gbps`` 57.606, ``bench_cold_gbps`` 57.606
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-2.rst``
   * - ``signoff-eco-8``
     - commit ``7510926`` (bench of ``f9be681``), layout of ``repair-2-eco``
     - ``make signoff-eco``: sign-off with ``--record``, ``equivalence-eco``, ``scan-shift-eco``, ``check-eco-size`` and views
     - SIGNOFF PASS (29 checks pass, ``frozen`` and every goal among them); the project's checks pass
     - 98,356
     - 127,076
     - 19,722.8
     - +23.0 at SS (``func``)
     - 0
     - +3.3 at FF
     - 
     - ``repair-2.rst``
   * - ``bench-oldrtl``
     - bench of commit ``cdc02e5`` on the RTL of ``00a0931``
     - ``signoff run --only bench`` in a scratch copy with ``rtl/`` taken back
     - fails in ``cold_stream`` (54.495 and 53.602 GB/s) and ``flush_last_cycle``, as the tests require
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-2.rst``
   * - ``signoff-11``
     - commit ``a96c45b``, layout of ``repair-2``
     - ``make signoff-base``: sign-off with ``--record``, own checks and views
     - SIGNOFF PASS (28 checks pass, every goal among them); ``check-clock`` fails (70.1 ps)
     - 97,108
     - 126,845
     - 19,699.7
     - +20.1 at SS (``func``)
     - 0
     - +3.3 at FF
     - 
     - ``repair-2.rst``
   * - ``bench-before``, ``eco-bench-before``
     - bench of commit ``8adec88`` on the RTL of ``fdafddc``, base and ECO revision
     - ``signoff run --only bench`` with the new part of ``cold_stream`` (whole new pages at the reset settings)
     - fail in ``cold_stream`` only, 53.879 and 53.838 GB/s over whole pages
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-3.rst``
   * - ``bench-after``, ``eco-bench-after``
     - bench of ``8adec88`` with ``69d3ba5`` merged, base and ECO revision
     - ``signoff run --only bench``
     - both 16 of 16 items; 57.606 GB/s over whole pages, with no sector
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-3.rst``
   * - ``repair-3``
     - commit ``69d3ba5``, the packer's slack no longer counts a full line queue
     - ``make gds`` at 8 threads; the routed-database stage and those after it again at ``2cf2fc3``, which gives a late register the clock delay that fits the skew bound
     - GDS; at ``69d3ba5`` the routed-database stage ended at −21.2 ps at SS, at ``2cf2fc3`` the final report gives setup +8.4 ps at SS and hold +3.3 ps at FF
     - 96,943
     - 125,757
     - 19,679.2
     - −15.3 placed; +7.1 at SS in sign-off (``signoff-12``)
     - 0
     - +3.3 at FF
     - 32 before repair, 29 after
     - ``repair-3.rst``
   * - ``repair-3-eco``
     - base of ``repair-3``
     - ``make eco-synth eco-layout``: both changes and the setup stage on that base
     - GDS; final report setup +8.7 ps at SS and hold +3.3 ps at FF
     - 
     - 125,985
     - 
     - +8.7 at SS (final report)
     - 0
     - +3.3 at FF
     - 
     - ``repair-3.rst``
   * - ``frozen-r3``, ``frozen-r3b``
     - commit ``2cf2fc3``, layout of ``repair-3-eco``
     - ``signoff run signoff/wcb_eco.toml --only frozen``, before and after the except list names the new base's cells
     - fail (47 changes not listed, 31 stale names), then pass, 7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-3.rst``
   * - ``signoff-12``
     - commit ``2cf2fc3``, layout of ``repair-3``
     - ``make signoff-base``: sign-off with ``--record``, own checks and views
     - SIGNOFF PASS (28 checks pass, every goal among them); ``check-clock`` fails (65.5 ps)
     - 96,921
     - 125,757
     - 19,679.2
     - +7.1 at SS (``func``)
     - 0
     - +3.3 at FF
     - 
     - ``repair-3.rst``
   * - ``signoff-eco-9``
     - commit ``27519f9``, layout of ``repair-3-eco``
     - ``make signoff-eco``: sign-off with ``--record``, ``equivalence-eco``, ``scan-shift-eco``, ``check-eco-size`` and views
     - SIGNOFF PASS (29 checks pass, ``frozen`` and every goal among them); the project's checks pass
     - 96,755
     - 125,985
     - 19,705.3
     - +9.5 at SS (``func``)
     - 0
     - +3.3 at FF
     - 
     - ``repair-3.rst``
   * - ``sig-bench-after``, ``sig-eco-after``
     - bench of commit ``28985ce`` on the RTL of ``78548c4``, base and ECO revision
     - ``signoff run --only bench`` with the three streams of ``cold_stream`` in which one store in 2, 4 or 32 rewrites the line before it
     - fail in ``cold_stream`` only: 57.416, 57.272 and 56.842 GB/s on the base, 51.200, 56.554 and 56.877 on the ECO revision
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-4.rst``
   * - ``sig-r4-base``, ``sig-r4-eco``
     - commit ``a3c5d09``, base and ECO revision
     - ``signoff run --only lock,design,bench,coverage,mutants`` (base) and ``--only design,bench`` (ECO revision)
     - pass, 16 of 16 bench items each; 57.606 GB/s on every part of ``cold_stream``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-4.rst``
   * - ``repair-4``
     - commit ``a3c5d09``, the four round-4 repairs
     - ``make gds`` at 8 threads; the hold stage and those after it again at ``9f5e4de``, which runs the hold stage a second time
     - GDS; at ``a3c5d09`` the final report gave hold −1.9 ps at FF, at ``9f5e4de`` setup +18.4 ps at SS and hold +3.1 ps at FF
     - 96,972
     - 128,933
     - 19,761.6
     - −29.6 placed; +18.7 at SS in sign-off (``signoff-13``)
     - 0
     - +3.1 at FF
     - 113 before repair, 114 after
     - ``repair-4.rst``
   * - ``repair-4-eco``
     - base of ``repair-4``
     - ``make eco-synth eco-layout``: both changes and the setup stage on that base, at 4 threads at ``9f5e4de`` and again at 8 threads at ``3e2300d``, whose allocation hold takes the hot-page lookup with ``pm_promoting`` held at 0
     - GDS; final report at ``3e2300d`` setup +18.3 ps at SS and hold +3.1 ps at FF
     - 
     - 129,157
     - 19,782.8
     - +18.3 at SS (final report)
     - 0
     - +3.1 at FF
     - 
     - ``repair-4.rst``
   * - ``frozen-r4``, ``frozen-r4b``
     - commit ``9f5e4de``, then with the except list of ``a56ee07``, layout of ``repair-4-eco``
     - ``signoff run signoff/wcb_eco.toml --only frozen``, before and after the except list names the new base's cells
     - fail (1 change not listed, 47 stale names), then pass, 7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-4.rst``
   * - ``signoff-eco-10``
     - commit ``8a61a63``, layout of ``repair-4-eco`` at ``9f5e4de``
     - ``make signoff-eco`` with ``--record``, stopped after its ``rtl`` check failed
     - fail: 136 of 25,331 registers' next states differ from the patched RTL, because the allocation hold took a net that was not the hot-page lookup
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-4.rst``
   * - ``frozen-r4c``
     - commit ``3e2300d``, layout of ``repair-4-eco`` at ``3e2300d``
     - ``signoff run --only frozen,rtl``, stopped; the except list was read from its start and final placement
     - no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair-4.rst``
   * - ``signoff-13``
     - commit ``9f5e4de``, layout of ``repair-4``
     - ``make signoff-base``: sign-off with ``--record``, own checks and views
     - SIGNOFF PASS (28 checks pass, every goal among them); ``check-clock`` fails (67.7 ps)
     - 96,950
     - 128,933
     - 19,761.6
     - +18.7 at SS (``func``)
     - 0
     - +3.1 at FF
     - 
     - ``repair-4.rst``
   * - ``signoff-eco-11``
     - commit ``75303e3``, layout of ``repair-4-eco`` at ``3e2300d``
     - ``make signoff-eco``: sign-off with ``--record``, ``equivalence-eco``, ``scan-shift-eco``, ``check-eco-size`` and views
     - SIGNOFF PASS (29 checks pass, ``frozen`` and every goal among them); the project's checks pass
     - 96,619
     - 129,157
     - 19,782.8
     - +17.8 at SS (``func``)
     - 0
     - +3.1 at FF
     - 
     - ``repair-4.rst``

``signoff.csv`` is generated: ``make signoff`` writes it through the sign-off
command's ``--record``, here from runs ``signoff-12`` and ``signoff-eco-9``.

Runs ``route-1`` to ``route-9`` and ``t10`` were routed in detail, and their slacks are
the layout tool's on its own extraction, but where a sign-off run is named. The router's marker count is the
DRC figure of the layout stage; the kit's DRC deck runs in sign-off. The wall
time of the CI run is in ``ci.rst``.

.. figure:: place.png

   Cell density of run ``channels`` after placement (5 um bins, red dense).
   The hot-page SRAMs form the south row, the store buffer's regfiles and the
   packer's SRAMs the north row. The bank channels between the SRAM pairs are
   held to 10% cell density, so the logic spreads along the band.
