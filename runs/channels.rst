Bank channels kept clear of cells
=================================

Runs ``weights-6`` to ``channels``: the netlist of run ``rtl40`` (the committed
RTL, ``SB_ENTRIES`` = 40) through the floorplan, placement and trial global
route, each with one change of the placement but ``channels``, which has
two. Runs ``reserve-15`` and ``reserve-10`` route the placement of
``channels`` again with a smaller routing reserve on M6 and M7. Every run used 6 threads, beside other jobs.
The committed flow, at 8 threads, gave the same placement and route as
``channels``, from the floorplan to the trial global route in 3.2 minutes.

Cause
-----

In run ``rtl40`` the overflow lay over banks 1 and 2, from x = 150 to 300 um,
through the whole height of the south row. The hot-page return is synthesized
into gates that take the raw SRAM outputs of two banks at once (an
``AO332x1`` per bit takes bank 0 and bank 2, for example). The placer put
these gates, and the bank registers, in and around bank 1's channel: 7,149
cells stood in it below the mouth, and 4,820 in bank 2's. The wires from
the other banks' SRAM pins to them then ran west to east at the height of the
pins, and over the macros only M6 runs that way.

Counted on the route guides of run ``channels`` at x = 250 um, the horizontal
layers are nearly full at every height, against 75% of their tracks:

.. list-table::
   :header-rows: 1

   * - Height (um)
     - M2
     - M4
     - M6
   * - 0 to 88 (south row)
     - 73
     - 64
     - 955 of 1,031
   * - 88 to 160 (band)
     - 1,203 of 1,384
     - 1,289 of 1,125
     - 790 of 843
   * - 160 to 210 (north row open)
     - 384 of 961
     - 583 of 781
     - 365 of 585

About 4,600 nets cross the die between x = 200 and 275 um, and 3,900 at
x = 300 um, where the band under the packer is 70 um high. The band is
therefore only just tall enough for this traffic with the 25% reserve. Its
height follows from the 46% utilization at 2.5:1 and the fixed macro rows,
so it was not changed. The M6 straps take about 6% of the layer, and were
left as they are.

Fix
---

The bank channels get a placement blockage from the core edge to the top of
the SRAMs that allows 10% cell density (``CHANNEL_DENSITY``). The bank
registers and the return gates then stand in the band, and the SRAM wires
rise in the channels on the vertical layers (452 to 742 cells are left in
each channel). The placement density falls from 0.60 to 0.45
(``PLACE_DENSITY``), which spreads the cluster at bank 1 over more of the
band. Each change alone took the
overflow from 37,002 to 38,363 (run ``blockage``) and 24,126 (run
``density``), and a density of 0.35 gave 23,984 (run ``density-35``).
Together they gave 14,175 (run ``channels``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtl40``
     - ``channels``
   * - placed cells, area
     - 117,974, 18,169.5 um2
     - 120,442, 18,734.7 um2
   * - placed WNS, TNS, failing endpoints
     - −3.9, −3.9 ps, 1
     - −3.6, −6.8 ps, 2
   * - overflow
     - 37,002
     - 14,175
   * - M6 / M4 / M2 overflow
     - 24,129 / 3,657 / 3,074
     - 9,050 / 2,413 / 1,841
   * - vertical overflow (M3 / M5 / M7)
     - 2,601 / 3,416 / 125
     - 436 / 432 / 3

What is left lies between x = 200 and 300 um at every height, and around the
packer's channel at x = 300 to 330 um in the north::

            0     50    100    150    200    250    300    350
      160       0      0      0      2     53     98    727     33
      140       0      0      2      7     91    452    258     45
      100       0      0      0    105    762    922     22      0
       60       0      0      0     81    334    645      0      1
       20       0      0      0      5    800   1009      0      4
        0       0      0      0      5   1026   1447      0      2

Without the reserve, the router found no gcell edge short of tracks. It
counted 13% of the die as asking for more than detailed routing can fill.

Routing reserve
---------------

M6 and M7 carry no cell or SRAM pins, so little of them is lost to pin
access. With the reserve on M6 and M7 cut from 25% to 15% (``reserve-15``),
the same placement overflows by 3,837 (M6 2,052), and with 10%
(``reserve-10``) by 280. The reserve was not changed in the flow, because
only detailed routing can show whether the smaller one holds, and detailed
routing was not run.

Tries that failed
-----------------

Net weights of 6 and 10 on every net of a hot-page SRAM pin (runs
``weights-6`` and ``weights-10``) drew each bank's registers to its own
channel, with WNS +5.7 and +26.3 ps. The common buses then ran between
the channels at the height of the pins, and the channels filled, so the
overflow rose to 247,474 and 300,106, on every layer.

A placement region of the inclusive or the suggested type was taken out of
the area of the other cells, as a fence is. In a test placement of bank 3's
1,210 cells, both types gave the same placement, and the utilization of the
rest rose from 24.7% to 25.2%. Regions were not tried again.

Giving the placer the routing reserve (run ``placer-reserve``) raised the
overflow to 53,565. The placer's ``-routability_driven`` option gave the same
placement as without it, and 150 rounds of the router gave the same route as
50, because it stopped after 55.

Not checked
-----------

Detailed routing, hold and the static IR drop were not run. The SRAM views
are typical only, so the slacks are estimates. The floorplan check in CI
does not look for the channel blockages.
