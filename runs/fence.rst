Bank registers held to their banks (failed)
===========================================

Runs ``fence``, ``fence-band`` and ``fence-sram``: run ``packer`` with the
registers of each bank (``u_hot_pages.g_bank[i].u_bank``) put in a placement
region of their own before global placement.

Fix tried
---------

``fence``: all 2,258 registers and clock gates of the bank, in its pin channel
from the core edge to 16 um above the SRAMs. ``fence-band``: the same
registers, in the channel and in the band over the whole bank pair up to 40 um
from the SRAMs. ``fence-sram``: only the 1,064 registers that face the SRAM
pins (read data, merge data and the row registers), in the channel alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``packer``
     - ``fence``
     - ``fence-band``
     - ``fence-sram``
   * - placed cells
     - 137,555
     - 143,186
     - 140,836
     - 146,126
   * - placed WNS, TNS
     - −73.4, −17,303.4 ps
     - −61.1, −331.0 ps
     - −119.5, −7,174.3 ps
     - −93.4, −9,194.1 ps
   * - failing endpoints
     - 648
     - 37
     - 261
     - 315
   * - overflow
     - 16,695
     - 333,769
     - 313,457
     - 106,468
   * - share of the die over its routing capacity
     - 6.4%
     - 28.1%
     - 20.1%
     - 18.7%

Why it failed
-------------

Timing gained: with the bank registers next to their SRAMs, TNS fell from
−17,303 to −331 ps. The routing did not. In ``fence`` the registers and the
logic around them crowded the mouths of the 30 um channels (overflow at
y = 60 to 110 um, on every layer, vertical ones too). In ``fence-band`` the
placer kept every other cell out of the regions as well, as it does with a
fence, so the rest of the design was packed into the upper half of the band
(overflow 33,899 in one 50 by 20 um box at y = 120 um)::

            0     50    100    150    200    250    300    350    400
      140       0      0     54   1195   2735   6121   8697  12610     20
      120       0   1395   7613  18777  16183  33899  36219  15204     53
      100       0     20    525   1675   2141   2583   3024    795      0

``fence-sram`` cleared the south row (overflow under 100 in each box below
y = 40 um), which confirms that the bank registers drawn to the middle caused
the overflow there. But the registers crowded the upper end of each channel
again, where their logic meets the band (9,481 in one box at y = 80 um)::

            0     50    100    150    200    250    300    350    400
      100       0      3    516   2252   1430   5679   1189   1115     13
       80       0    887   1231   5767   3882   9481   1745   1500     20
       60       0   1052    660   2014   1213   3513    813    755      5

The regions are not kept. A fence, as the placer treats it, keeps the bank's
logic out of the channel while it draws the registers to the channel mouth.
The bank registers need a guide that does not fence out the rest, or a fixed
first placement spread over the channel's full height.
