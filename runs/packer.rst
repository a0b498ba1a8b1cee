Packer at the east end
======================

Run ``packer``: run ``grid`` with the packer group moved in the floorplan.

Cause and fix
-------------

With the packer's SRAMs above banks 2 and 3 (from 233 um), both macro rows
covered the middle of the die, where every west-east bus crosses, and only the
band offered M2 and M4 there (run ``base``). The packer group now ends
18 um short of the east core edge (``PACKER_EAST_GAP``), from 287.7 um, where
its lines leave the block. The north row is open from 190 to 286 um, so the
band reaches the north edge there. The 18 um keep the east pins beside the
remap SRAM clear of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grid``
     - ``packer``
   * - overflow
     - 31,356
     - 16,695
   * - M6 / M4 / M2 overflow
     - 19,157 / 6,165 / 5,007
     - 11,997 / 2,213 / 1,495
   * - share of the die over its routing capacity
     - 7.7%
     - 6.4%
   * - placed cells, area
     - 137,041, 21,736.2 um2
     - 137,555, 21,698.1 um2
   * - placed WNS, TNS
     - −80.8, −29,867.1 ps
     - −73.4, −17,303.4 ps

What is left
------------

The band is nearly clear. The overflow that is left lies over banks 1 and 2,
from x = 200 to 300 um, on M6 and in the die margin under the south row::

            0     50    100    150    200    250    300    350    400
       80       0      0      3    148    693   1046     16     13      0
       40       0      0     18      0    767   1058      3     23      0
        0       0      0     65    154   2425   2204     29    155      0

Of the 893 nets that cross x = 250 um below y = 90 um, 449 end on a bank SRAM
pin, and most of them start in bank 1's channel (x = 175 to 200 um). The
registers of banks 2 and 3 still sit around x = 190 to 270 um: bank 3's read
and merge registers have a median of 271 and 275 um against its channel at
365 to 395 um. Counted over the line x = 250 um, M6 carried 105 to 133 wires in
10 um over the south row against about 110 tracks, and M4 in the band 181 to
198 against about 156.
