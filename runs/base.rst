Global-route overflow on the first floorplan
============================================

Run ``base``: the committed RTL of the first placement (``SB_ENTRIES`` = 64)
through the flow as it stood, with 8 threads. It reproduces run ``first`` and
measures where the horizontal wires go.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 115,811 cells, 48,332.9 um2 with the macros
   * - placement
     - 137,817 cells, 21,802.6 um2, WNS −60.2 ps, TNS −22,454.7 ps, 751
       failing endpoints
   * - trial global route
     - 33,161 overflow (M6 20,541, M4 6,972, M2 5,193), WNS −327.5 ps

Overflow by place, summed over 50 by 20 um (x to the right, y upwards)::

            0     50    100    150    200    250    300    350    400
      140       0      0      0      2    681   1426     40      1      0
      100       0      0      0      6   1713   2056      0      0      0
       80       0      0      0    131   1488   2036      0      0      0
       40       0      0      0      0     56   1035      0      0      0
        0       0      0     11    141   2521   2452      2     10      0

Cause
-----

The route guides were counted where they cross the line x = 250 um, by layer
and by 10 um of height. Over both macro rows only M6 runs horizontally, since
the SRAMs obstruct M1 to M4. There it carried 110 to 134 wires in every 10 um,
against about 102 tracks left by the 25% routing reserve and the M6 straps,
which took 14% of the layer. In the band M4 carried 166 to 188 against about
156. In all, 5,351 horizontal guides crossed that line, about 10% over its
capacity.

Two things put that demand in the middle of the die:

- The packer's SRAMs stood above banks 2 and 3, from 233 um, so the north row
  was closed over the middle of the die too, and the band there was its only
  room for M2 and M4.
- The placer drew the registers of every bank towards the middle. The bank
  control registers of all four banks sat at x = 255 to 298 um, and the read
  and merge registers of bank 3 at a median of 270 um, while its pin channel
  is at 365 to 395 um. Their 512-bit buses then ran over the macro row on M6.

Bus nets (by bounding box) crossing x = 250 um numbered 4,850, of which
1,421 end on an SRAM pin, against 2,760 bus wires in the plan.

What followed
-------------

The M6 straps were moved under the M8 straps (run ``grid``), the packer was
moved to the east end (run ``packer``), and the bank registers were held to
their banks (runs ``fence``, ``fence-band`` and ``fence-sram``, which failed).
