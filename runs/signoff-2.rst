Whole sign-off of route-6, stopped after IR drop
================================================

Run ``signoff-2``: ``make signoff`` (``signoff run signoff/wcb.toml -j 12
--record``) on the layout of run ``route-6`` (flow of commit ``5da63b4``, RTL
of commit ``711644a``). It was stopped after 57 minutes, when the slack and IR
checks had failed and the audit of the exceptions, the clocks, sdc,
constrained, routing, goals and record checks were still to run, so that the
hold fix below could have a whole run of its own (``signoff-3``). It wrote no
record. The figures below are from its log and its timing and IR reports.

Checks that ended
-----------------

Passed: lock, size, design, structure, bench (16 items), placement, grid,
crossings, coverage, equiv, gatesim (24 items), lvs, mutants, rtl, macros,
electrical (every port buffered, no slew or capacitance miss), parasitics,
corners, power and DRC (219 windows, no judged rule broken). Not applicable:
frozen, rebuilt, antenna. Failed:

.. list-table::
   :header-rows: 1

   * - Check, item
     - Figure
     - Cause
   * - ``slack``, ``hold/func/FF`` and ``hold/shift/FF``
     - −2.3 ps, 2 of 55,337 ends, 3.5 ps in all
     - ``u_store_buffer.g_slot[0].data_q[40]`` to the regfile input
       ``u_store_buffer.g_lane[0].u_lane.u_macro/wdata_in[40]``, which the
       ECO stage's own timing had at +11.6 ps
   * - ``ir``, ``drop/VSS``
     - 3.26%, 22.8 mV at ``u_store_buffer.u_mask.u_macro`` (VDD 2.51%)
     - the regfiles' top third lies above the last VSS M6 strap under the
       north edge, 9.4 um from their top

Worst slacks from the timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, TT, FF
     - Hold at SS, TT, FF
   * - ``func``
     - +6.0, +59.6, +73.7 ps
     - +28.2, +15.0, −2.3 ps
   * - ``shift``
     - +612.7, +789.8, +885.9 ps
     - +28.2, +15.0, −2.3 ps

Against ``signoff-1`` the grid's DRC rules, the port buffers and shift hold
now pass, and IR drop fell from 5.20% to 3.26% on VSS and passes on VDD. Setup
at SS met with 6.0 ps to spare, where the ECO stage's own figure was +0.6 ps;
the delay buffers on the clock of ``u_egress.eg_miss_ready`` hold the
``mq_ready`` path.

What followed
-------------

Commit ``73afbb4`` delays, in the ECO stage, every SRAM input with less than
20 ps of hold at FF by the stage's timing (162 inputs), and ``route-7`` is that
stage on the routed database of ``route-5``. The VSS drop stays an open item:
its fix changes the grid, so the floorplan and everything after it.
