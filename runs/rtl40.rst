First placement of the reduced RTL
==================================

Run ``rtl40``: the RTL with ``SB_ENTRIES`` = 40 and the cell reductions, as
it stood at 12:22 (uncommitted, files hashed 83e630f29ee2), through the flow
with the M6 straps under M8 and the packer at the east end (runs ``grid`` and
``packer``), then the equivalence.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``base``
     - ``rtl40``
   * - cells after synthesis
     - 115,811
     - 97,433 (25,309 registers)
   * - core
     - 531.4 by 211.7 um
     - 511.1 by 205.2 um
   * - placed cells, area
     - 137,817, 21,802.6 um2
     - 117,974, 18,169.5 um2
   * - placed WNS, TNS, failing endpoints
     - −60.2, −22,454.7 ps, 751
     - −3.9, −3.9 ps, 1
   * - overflow (M6 / M4 / M2)
     - 33,161 (20,541 / 6,972 / 5,193)
     - 37,002 (24,129 / 3,657 / 3,074)
   * - equivalence
     - passed, 99 s
     - passed, 78 s

The one failing endpoint is ``u_store_buffer.next_addr[17]``, 3.9 ps short.

Cause of the overflow
---------------------

Placement now meets the −55 ps aim, but the route overflows over bank 1,
from x = 150 to 250 um, in the south row::

            0     50    100    150    200    250    300    350
       60       0      0      0    714   2335    850      1      0
       20       0      0      0   1886   2251   1353      2      0
        0       0      0     36   1480   5826   2861     12     14

The data registers of all four banks (``entry_data``, ``line_data`` and their
masks, 1,152 a bank) sit at a median x of 179 to 194 um, around bank 1's
channel, whatever their bank. Bank 0's channel is at 75 to 105 um and bank
3's at 365 to 395 um. 1,297 nets cross x = 200 um below y = 90 um, 534 of them
ending on a bank SRAM pin, and over the macros only M6 can carry them. This
is the cause left over in run ``packer``, and it now decides the route.

Next
----

The bank registers have to stand at their own channel without a fence, which
failed (runs ``fence``, ``fence-band``, ``fence-sram``): a fixed first
placement of each bank's data registers spread over its channel's full height,
released after global placement, is the next run.
