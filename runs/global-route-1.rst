Global route after the clock tree (failed)
==========================================

Runs ``global-route-1`` to ``global-route-3``: the global route stage
(``make global-route``) on the clock tree runs ``cts-4`` (placement
``first``), ``cts-5`` (placement ``packer``) and ``cts-7`` (the placement with
``SB_ENTRIES`` = 40), on M2 to M7 with clocks on M4 to M7 and
25% of every layer held back. None can go on to detailed routing, which
was not started.

What was seen
-------------

The route ends over capacity on both placements, as the trial global route
of the placement did, and the clock tree adds to it. Two thirds to three
quarters of the overflow is on M6, where the west-to-east buses run.

.. list-table::
   :header-rows: 1

   * - Overflow (tracks over the adjusted capacity)
     - M2
     - M4
     - M6
     - all layers
   * - ``packer``, trial global route of the placement
     - 
     - 
     - 
     - 16,695
   * - ``global-route-2``, after the tree (``packer``)
     - 2,154
     - 2,462
     - 17,214
     - 23,199
   * - ``global-route-1``, after the tree (``first``)
     - 3,488
     - 4,218
     - 15,999
     - 24,335
   * - ``global-route-3``, after the tree (40 entries)
     - 1,456
     - 1,927
     - 14,904
     - 23,182

From the stage report of ``global-route-2``::

    overflow_gcells 11037
    setup_wns_ps_slow -827.3
    setup_wns_ps_fast -711.7

The layout tool accepts such a route without being told to where all gcell
edges still have free tracks without the 25% reserve, so the stage counts the
gcells in the congestion report itself and stops when there are any (11,037
in ``global-route-2``). In ``global-route-3`` some edges had no free track
left, and the router stopped on its own after 12 minutes, before the stage
wrote its report.

Timing on the global routes is far worse than on the placement estimate,
because the clock nets detour around the crowded places. In
``global-route-2`` the latest register, ``u_probe.p5_data[23]``, is clocked
1,156 ps after the edge, against 507 ps at most after the tree. Its leaf is
fed over a net of 121.5 fF that reaches its buffer with a slew of 1,383 ps
(the capture clock of a path to it, at SS)::

     Fanout   Cap   Slew  Delay   Time   Description
          2  121.5   31.9   35.4 1576.3 ^ clkbuf_7_5__f__035890_/Y (BUFx12_ASAP7_75t_L)
                   1383.3  418.1 1994.5 ^ clkbuf_leaf_31__035890_/A (BUFx12_ASAP7_75t_L)

That branch lies under the clock gate ``u_probe.u_p5_gate`` in the band. The
buffer at (187.8, 18.9) um in the pin channel of bank 1 feeds a leaf at
(281.2, 17.0) um in the channel of bank 2, so the net has to cross a hot-page
SRAM low in the south row, where the route is most crowded (the tightest
place is at 201.8, 17.1 um).

.. list-table::
   :header-rows: 1

   * - Figure (``packer``)
     - after the tree, placement estimate
     - on the global routes, before repair
   * - setup WNS, TNS at SS
     - −115.8, −44,212 ps
     - −827.3, −713,149 ps
   * - setup WNS at FF
     - +128.0 ps
     - −711.7 ps
   * - hold WNS at SS and FF
     - +8.3, +1.7 ps
     - −534.5, −480.3 ps
   * - ``clk`` register latency at SS
     - 429 to 507 ps
     - 519 to 1,156 ps
   * - run time, memory (4 threads)
     - 
     - 4 min 37 s, 2.4 GB

In ``global-route-1`` the stage still went on to repair and an incremental
route. Repair added 3,346 buffers and 24,422 hold buffers and left setup at
−305 ps. The incremental route then ended at 40,143 tracks of overflow, and
the register latency spread to 549 to 872 ps (setup −802.8 ps, hold
−78.5 ps at FF). Repair on a route that overflows only makes it worse, which
is why the stage now stops first.

What follows
------------

The overflow has to come down in the floorplan and placement before the
clock tree can be judged on routed wires. Until then the detailed route,
fill and GDS stages have run only on an unrouted copy of ``cts-5``, to see
that their scripts work: 290,305 filler cells filled every row, the routed
netlist left them out, and the GDS merge kept the four SRAM kinds as black
boxes and copied 2,149 port pin shapes to the drawn layers. That copy has no
wires, so its router check (168,760 opens) means nothing. It showed one fault
that routing will not mend: each regfile pair stands 10 nm from its
neighbour (for example ``u_store_buffer.u_mask`` ending at x = 50.534 um and
``u_store_buffer.g_lane[0]`` starting at 50.544 um), and the router reports
Metal Spacing between their M1 to M3 obstructions, 28 markers in all.

Not run: detailed routing, repair on extracted wires, the router's check on
real wires, and sign-off.
