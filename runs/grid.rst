M6 straps under the M8 mesh
===========================

Run ``grid``: run ``base`` with one change in the power grid.

Cause and fix
-------------

The stock M6 straps, 0.288 um wide at a 5.4 um pitch, took 14% of the M6
tracks, and M6 is the only horizontal layer over the macro rows. M6 and M8 are
both horizontal, so the straps met the M8 mesh only where the two pitches
happened to line up (18 vias in all). The M6 straps now have the 12 um pitch of
M8 and lie under the M8 strap of their net, which joins every one of them to
the mesh along its length (36 vias of full length). Their share of M6 falls to
about 6%.

The cost is M7: the vias between M6 and M8 cross it on each strap, which takes
10% of the vertical M7 resource. M7 was 22% used.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``grid``
   * - M6 resource (global route)
     - 1,801,722
     - 1,975,335
   * - M7 resource
     - 2,014,400
     - 1,818,610
   * - overflow
     - 33,161
     - 31,356
   * - M6 / M4 / M2 overflow
     - 20,541 / 6,972 / 5,193
     - 19,157 / 6,165 / 5,007
   * - placed WNS, TNS
     - −60.2, −22,454.7 ps
     - −80.8, −29,867.1 ps

The placer's route estimate sees the grid, so the two placements differ. The
slack moved within the spread that the later runs of this netlist show too. The static
IR drop of the new grid is not checked yet: it is judged in the sign-off run.
