Arnstadt-WCB specification
==========================

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller. It sits between the CXL.mem transaction layer on the west edge and
the flash translation back end on the east edge. Host stores arrive as 64-byte
lines with 64 byte enables and are combined in a store buffer (SB). Pages that
collect enough lines in the SB are promoted into a hot-page store of sixteen
4 KiB frames. Full lines of other pages are packed into 4 KiB sectors when the
packer has room. Everything leaves on the east line port, one beat per cycle.
Read probes from the west are answered from whatever the block holds, and a
probe that the block cannot answer in full sends a miss request east.

The block accepts one store per cycle, which is 57.6 GB/s at 900 MHz
(64 bytes / 1.111 ns), and drains one line per cycle. It is implemented flat,
as one level named ``wcb`` in ASAP7 with 22 SRAM macros. The revision with the
two late changes is a second configuration of the same layout, named
``wcb_eco``. The ports and registers are specified in ``doc/interface.rst``
and the signals between units in ``doc/units.rst``.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Traffic
   * - ``st_`` port
     - SB, or a hot-page bank
     - one store per cycle
   * - SB
     - hot-page bank
     - full lines of hot pages, and promotion moves
   * - SB
     - packer
     - full lines of cold pages, at most one every two cycles
   * - SB
     - east line queue
     - partial lines, and full lines that the packer cannot take
   * - hot-page bank
     - east line queue
     - demotion and flush of dirty lines
   * - packer
     - ``ln_`` port
     - sectors of 8 header beats and up to 64 line beats
   * - east line queue
     - ``ln_`` port
     - single lines and demoted lines
   * - ``pq_`` port
     - every holder
     - one probe lookup per cycle
   * - holders
     - ``pr_`` port and ``mq_`` port
     - probe returns, and miss requests released in order

Every line has at most one holder that is still searched by the store
decision. That rule, and the order rules of the egress, keep the back end's
image of memory from ever going back to an older value.

Addresses
---------

Device byte addresses have 40 bits. Ports carry the line address, byte address
bits 39 to 6 (34 bits). The page number is line address bits 33:6 and the line
index within the page is bits 5:0. The hot-page set is line address bits 7:6
(page number bits 1:0), and the hot-page tag is line address bits 33:8
(26 bits). The bank of a line is its index bits 1:0 XOR 3:2 XOR 5:4, so that
the four lines of every aligned group of four fall in four different banks, as
do lines 0, 4, 8 and 12 of a page.
Within a bank, a line sits at row frame × 16 + index bits 5:2.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 30 ps, 8 ps
     - every unit except the registers
   * - ``hclk``
     - 4.0 ns (250 MHz)
     - 100 ps, 100 ps
     - AHB-Lite register block

The two clocks are asynchronous. Each has its own active-low reset (``rst_n``,
``hresetn``), asynchronous at the pin and synchronized into its domain by two
flops. Control registers use synchronous reset, because the library's scan
flops have no asynchronous reset. Datapath registers are not reset.

Setup is signed off at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), both
with 5% OCV on cells and nets. The SRAM views are typical only, so their cells
get a 10% derate, and every figure below that rests on them is an estimate.

A core reset alone discards every buffered line, every hot page and all page
state. The synchronized core reset clears ``st_ready`` and ``pq_ready``, and
both stay low until it has ended, so no store or probe is accepted by logic in
reset. ``ln_valid``, ``mq_valid`` and ``pr_valid`` are low from the first
``clk`` edge at which the synchronized reset is seen, so no east transfer
starts during it. The register block keeps its configuration and sends it into
the core again once the core reset has ended, before the first store is
accepted.

A fabric reset alone returns the registers to their reset values, clears the
event counters and sends the reset values into the core, where traffic
continues. The register block captures an address phase even while its
synchronized reset is asserted, and holds ``ahb_readyout`` low in that data
phase until the reset has ended. The first transfer after ``hresetn`` rises is
therefore neither lost nor completed by logic in reset.

There are two modes. ``func`` is the functional mode at the periods above.
``shift`` is scan shift, with ``scan_en`` held at 1 and both clocks pulsed at
100 MHz.

Store buffer
------------

The SB holds ``SB_ENTRIES`` lines (40 to 64, set to 40, see the size budget). Its tags sit in a
flop CAM, with a free list and an age order. Line data sits in eight
``fakeregfile_64x64`` lanes and the byte-valid masks in a ninth. Stores enter
through a two-entry skid buffer, which takes the store accepted in the cycle
in which ``st_ready`` falls.

Each store is decided in one cycle from flops. The inputs are the SB CAM
match, the hot-page tag and dirty-bit lookup, the state of the store's page
and of any page being promoted or demoted, and a free entry chosen one cycle
ahead. The same cycle writes the new tag, updates the free count and sets the
``st_ready`` flop for the next cycle. The outcome follows these rules in
order.

#. A store whose line is in the SB merges there.
#. Otherwise, a store to a hot page goes to its bank when the line is dirty in
   the frame (a partial store is merged by read-modify-write) or when the
   store is a full line.
#. Otherwise the store allocates a new entry. A partial store to a clean line
   of a hot page is one of these, and so is a store whose line has an older
   copy in the packer.
#. With no free entry, the store waits in the skid buffer and ``st_ready``
   falls.

The data lanes are written under the regfile's bit mask, so a merge needs no
read. The mask regfile is written with the byte enables on allocation and with
ones under the byte enables on a merge.

The SB evicts its oldest eligible entry while its occupancy is at or above the
smaller of ``SB_WATERMARK`` and ``SB_ENTRIES`` − 4, and whenever a store waits
for an entry. The leaving entry is chosen one cycle before its regfile read
(cycle *C*) and drops out of the store match in that cycle, so a store to its
line allocates a new entry instead of merging into data that is already on its
way. In the same cycle it reserves its place at the destination, and its data
follows in reservation order. It stays visible to probes until its data has
been written at the destination.

.. list-table::
   :header-rows: 1

   * - Leaving line
     - Destination
   * - line with an older copy in the packer
     - the packer only, and only when the line is full and the packer can
       take it
   * - full line of a promoting page
     - none, it waits for the frame
   * - full line of a hot page
     - its frame, whose dirty bit is set at *C*
   * - full line of a cold page
     - the packer when it can take a line that cycle, else east alone with a
       full mask
   * - partial line
     - east alone with its mask

The first row keeps a line from overtaking its own packed copy. An entry that
may not leave is passed over for the next oldest. Two cases would otherwise
stop acceptance while a store waits for an entry.

* When every eligible entry waits on a packed copy, the open sector is closed
  early, so that the packed copies drain and the entries may leave east.
* When nothing else may leave, full lines of a promoting page go east alone.
  They then leave ahead of anything that the frame will later send east.

Hot pages
---------

The hot-page store holds sixteen 4 KiB frames as 4 sets of 4 ways. Page tags,
per-line dirty bits, the LRU order and the frame states sit in flops. The data
sits in four banks, each a pair of ``fakeram7_256x256`` macros that hold the
two halves of a line. The macros are single-port and have no write mask.

Each bank has an in-order request queue and a merge register that holds one
line. A partial store to a dirty line reads the line into the merge register,
and further partial stores to that line merge there at one per cycle. A full
store or a line move writes the merge register in full. The register is
written back when it is needed for another line, or when the bank has no
request and no probe. Probe reads have priority at the SRAM, so that the probe
latency stays fixed, and a probe of the line in the merge register reads the
register. A stream of partial stores to different dirty lines of one bank runs
at one store every two cycles, because each needs a read and a write of a
single-port macro. ``st_ready`` falls when the bank queue is full.

Promotion and demotion
----------------------

A page is promoted when a store allocates an SB entry for it and the number of
its lines in the SB reaches ``PROMO_COUNT``. From that decision the page
counts as promoting. A page is not promoted while any frame carries its tag,
whether the frame is hot or demoting. One promotion runs at a time.

#. The promotion takes an invalid way of the set, or else the least recently
   used way that is not demoting. If that frame is valid, its demotion starts.
#. The slot CAM is searched for the promoting page. If the packer holds any of
   its lines, the open sector is closed early and the promotion waits until
   they have left, because a later demotion could otherwise overtake the
   older packed copy.
#. Once the frame is free, it takes the page's tag with every line clean.
#. Every full SB line of the page moves into the frame and its entry is
   freed. Partial lines stay in the SB.

Until the frame is free, stores to the promoting page use the SB.

The demotion reads each dirty line of the old frame in index order and sends
it east as kind 3, while stores to both pages keep arriving. Each line
reserves its place in the east line queue before its read, and from that
reservation it counts as streamed. A store to a line that has not been
streamed merges into the frame, and one to a streamed line is handled as a
cold store. A demotion read enters the bank queue behind the stores already
queued for its line. If the merge register holds the line, the read takes the
register's contents and clears it. The frame is released only when every
dirty line has been read and no bank queue or merge register holds anything
of it, so that no late write-back can reach the next page in that frame.

A flush evicts every SB entry, closes the open sector and demotes every valid
frame, one after the other.

Packer
------

The packer fills one 4 KiB sector of 64 slots while the other drains. The
sectors are double-buffered in four ``fakeram7_64x256`` macros, a pair for
each sector. Each slot's line address is kept in a slot CAM in flops for
searches, and in the ``fakeram7_128x64`` remap SRAM as the sector header.

Packing is opportunistic. A full line of a cold page enters the open sector
when the packer can take it in that cycle and goes east alone otherwise, so
acceptance never waits on the packer. The remap SRAM is single-port, and each
packed line costs a write and, at drain, a header read. The packer therefore
takes at most one line every two cycles, and its remap writes are taken from
the slot CAM in cycles when the header is not being read.

A sector is closed when it is full, when ``FILL_TIMEOUT`` expires after its
first line, or early as stated above. It leaves as 8 header beats (kind 1),
each with eight 64-bit entries, and then one line beat (kind 2) for each
filled slot in slot order. A sector starts only after every line reserved in
the east line queue before it was closed has left. A slot stays visible in
the CAM until its beat has left the block.

A line can be packed into two slots, in one sector or in both. When the newer
slot becomes visible to probes, the older slot stops matching probes in the
same cycle, so a probe matches at most one slot. The older slot still drains
in slot order, and the back end applies the slots in order.

Probes
------

A probe is looked up, in the cycle after acceptance (*P1*), in the SB CAM, the
hot-page tags and dirty bits, the bank merge registers and the slot CAM. Its
data is read from the one holder, or from the SB and the packer together when
a newer partial SB line covers an older packed line, in which case the SB
bytes win.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - *t*
     - probe accepted into the west input register
   * - *P1* (*t* + 1)
     - lookup in every holder
   * - *P2*
     - read at the SRAM port, with priority over background accesses
   * - *P3*
     - read data registered at the holder
   * - *P4*
     - flight to the probe unit at the west end
   * - *P5*, *P6*
     - merge, mask, and return register next to the west pins
   * - *t* + 7
     - ``pr_*`` driven

A probe whose line has a store accepted before it that is still in the store
pipeline or in a bank queue waits at *P1* until those stores, and only those,
have landed. Later probes wait behind it, because returns stay in order. A
background access (an eviction read, a promotion move, a demotion read or a
bank write) that has waited 4 cycles for a port held by probes lowers
``pq_ready`` for one cycle, decided a cycle ahead. Both waits count as
contention and add to the 7 cycles, and each return is marked by
``pr_valid``.

A probe whose return mask is not full sends a miss request to the egress at
*P5*, with a snapshot of the east line queue's reservation count taken at
*P1*.

Egress
------

The egress arbiter keeps one east line queue in reservation order, fed by
the SB's single-line evictions and the demotion stream. The SB wins a cycle in
which both reserve. Sector beats come from the packer and are placed between
queued lines under the sector rule above.

A miss request is released on ``mq_`` only after every line counted in its
snapshot has left on ``ln_``, so the back end never answers a probe with data
older than the block had accepted. Because a leaving line reserves its place
in the cycle in which it leaves the store match, no miss request can overtake
a line that it must follow. Miss requests leave in probe order. Without
contention, a miss request is offered within 8 cycles of the probe's
acceptance.

Registers
---------

The AHB-Lite subordinate on ``hclk`` holds ``CTRL`` (enable, flush),
``PROMO_COUNT``, ``SB_WATERMARK``, ``FILL_TIMEOUT``, ``STATUS`` and the event
counters. The configuration crosses into ``clk`` as held data with a request
and acknowledge handshake, and status and a snapshot of the counters cross
back the same way. After either reset ends, the whole configuration is sent
again. Control bit 4 is reserved for the promotion fence and reads as zero in
the base revision.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2.5:1 rectangle with its long axis west to east, sized so
that cells, taps and macros fill 46% of the core. The macros are 31,036 um²,
from their LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
     - Signal pins
   * - ``fakeram7_256x256``
     - 33.25 × 84.0
     - 8
     - 22,344
     - 523
   * - ``fakeram7_64x256``
     - 33.25 × 46.8
     - 4
     - 6,224
     - 521
   * - ``fakeram7_128x64``
     - 16.72 × 21.6
     - 1
     - 361
     - 138
   * - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - 9
     - 2,107
     - 208

With about 10,000 um² of cells, the core is (10,000 + 31,036) / 0.46 =
89,209 um². Its height is √(89,209 / 2.5) = 188.9 um and its width 2.5 × 188.9
= 472.2 um, so the core is about 472 by 189 um. The floorplan script rounds
these to whole rows and tracks and sizes the core again from the synthesized
area with taps.

Macro rows
~~~~~~~~~~

Every macro has its signal pins on M4 along one long edge, and obstructs M1 to
M4 only. Macros are placed flush with a core edge, in R0 or MY only, with
halos of 2 um. Positions are given from the west core edge.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - south edge, 40 to 426 um
     - the 8 hot-page macros, bank 0 in the west, as four mirrored pairs
       (96.5 um each) that abut back to back
   * - north edge, from 40 um
     - the 9 SB regfiles above banks 0 and 1, one alone with its pins facing
       the west end, then four mirrored pairs
   * - north edge, east end, 18 um short of the east core edge
     - the 4 sector macros as two mirrored pairs, then the remap SRAM on its
       own channel
   * - west end, 0 to 40 um
     - west port registers, skid buffer, SB CAM and store decision, probe
       pipeline
   * - band between the rows
     - promotion, egress, bank-side control, bus repeaters
   * - east end, 426 to 472 um
     - east port registers

The band is 189 − 84 − 46.8 = 58.2 um high under the packer and
189 − 84 − 28 = 77 um under the regfiles. Between the regfiles and the packer
the north row is open, so the band there reaches the north edge. The packer
was first placed above banks 2 and 3, from 233 um, where it closed the north
row over the middle of the die, and the global route overflowed there (see the
run records).

Pin channels
~~~~~~~~~~~~

The two macros of a pair face one vertical channel, which holds the pair's
address, write, merge and read registers, the hold buffers for their inputs
and the repeaters of the buses that pass. The channel carries every pin's wire
along its length on the vertical layers, M3, M5 and M7, which offer
1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um (technology LEF pitches).
About 55% of them are counted as usable, because the power straps, the pin
escapes and the channel's own cells take the rest. The width is therefore the
pin count / 35.3 per um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins
     - From tracks
     - Width
   * - hot-page bank pair
     - 2 × 523 = 1,046
     - 29.6 um
     - 30 um
   * - sector pair
     - 2 × 521 = 1,042
     - 29.5 um
     - 30 um
   * - regfile pair
     - 2 × 208 = 416
     - 11.8 um
     - 18 um
   * - remap SRAM
     - 138
     - 3.9 um
     - 18 um

Rows narrower than 14 um beside a macro get no taps, so the regfile and remap
channels are widened to 14 um of rows between two 2 um halos. Soft blockages
keep the channel mouths clear for the wires that leave them.

Buses
~~~~~

The long west-to-east buses run on M4 and M6 in the band and on M6 over both
macro rows, with repeaters in the channels. The westward return from bank 3
and from the packer is one common bus. Under the packer, the band offers
58.2 / 0.048 = 1,212 M4 tracks and the full height 189 / 0.064 = 2,953 M6
tracks, of which the M6 straps take about 6%, which leaves about 3,990. The
2,760 bus wires that cross there take about 69% of them. The global route of
the first floorplan is the check of this figure. It found about 4,850 nets
across the middle of the die, 1.8 times the estimate above.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west, south half
     - ``pq_``, ``pr_``
     - 630
     - M4, M6
   * - west, north half
     - ``st_``
     - 612
     - M4, M6
   * - east
     - ``ln_``, ``mq_``
     - 658
     - M4, M6
   * - north, between the regfiles and the packer
     - ``ahb_``, clocks, resets, ``scan_``
     - 125
     - M5, M7

Pins alternate between their two layers. Data bits are interleaved with their
byte enable or mask bit, lane by lane, so that each byte lane meets its enable
at one place. The densest edge is the west south half at 6.7 pins per um,
which uses about one in five of the M4 and M6 tracks there.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - followpin rails on every row
   * - M5
     - straps, 0.12 um wide at a 5.4 um pitch, and a macro grid across each
       SRAM's M4 supply pins
   * - M6
     - straps, 0.288 um wide at a 12 um pitch, each under the M8 strap of
       its net and joined to it along its length
   * - M8, M9
     - mesh, 1.6 um wide at a 12 um pitch, whose straps are the block's
       ``VDD`` and ``VSS`` pins

Signals use M2 to M7. M8 and M9 carry only the supply.

The static IR drop is at most 3% per rail, which is 21 mV of the 0.7 V typical
supply at which power is analysed. Each 256x256 macro is taken at 8 mW and
every other macro at 3 mW on top of its Liberty power, so the macros draw
8 × 8 + 14 × 3 = 106 mW, or 151 mA (estimate). The hot-page row draws 64 mW of
this along the south edge. Cell power comes from the activity of the
``workload`` run.

Clocking
--------

``clk`` enters on the north edge. Its trunk runs west to east in the band
between the macro rows, and branches run along the pin channels, so no clock
wire crosses a macro. The 31 SRAM clock pins (one on each RAM and two on each
regfile) are kept off the tree while it is built and are then hung on the
register tree, on the leaf buffers that clock the registers of their channel.
A separate macro tree would clock the SRAMs far from their registers and
multiply the hold buffers.

The tree is built with a skew bound of 30 ps, because every register on a
port path must stay within 30 ps of the mean clock arrival, and port budgets
count from that mean. Clock pins have a slew of at most 60 ps at typical.

Clock nets are routed on M4 to M7, and their wire estimate is taken from M5.
The platform's layer table gives M5 19.3 ohm/um, against the 51.4 ohm/um that
the platform assumes for clock wires, which is close to the mean of M1 to M3.
The insertion delay that follows from this is an estimate until it is
measured on the first built tree.

``hclk`` enters beside ``clk`` and clocks only the register block and its end
of the crossings, which sit near the north pins.

Every clock gate is an integrated clock gate behind ``wcb_clock_gate``, with
its test enable on ``scan_en``. Spare flops are placed before the tree is
built with their clock pins on their domain's clock, so the tree builder
treats them as ordinary leaves and the late changes can use them with the
tree frozen.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Estimate
   * - store decision loop, flop to flop
     - 1,111 − 30 = 1,081 ps
     - 780 ps at SS in RVT, 830 ps with 5% OCV and 10 ps of local skew
   * - west input pin to register
     - 1,111 − 445 − 30 = 636 ps
     - about 600 ps left after the derate
   * - register to east output pin
     - 1,111 − 555 − 30 = 526 ps
     - about 500 ps left after the derate
   * - SRAM clock to output
     - within the read cycle
     - 218 ps in the Liberty, 240 ps with the 10% derate (estimate)
   * - far bank or packer to the west end
     - one full cycle of flight
     - about 530 ps over about 475 um (estimate)
   * - hold at each SRAM input at FF
     - 50 ps in the Liberty
     - one hold buffer for each of 4,535 inputs (estimate)

The store decision loop is the path that the floorplan and RTL are built
around. Its estimate of 860 ps, with OCV, the 30 ps uncertainty and local
skew, leaves about 250 ps of the 1,111 ps period. The base keeps 10% of the
period (111 ps) of that as slack for the allocation hold. The decision flops
sit together in the west end.

Every port is registered next to its pin, because about 600 ps on the west
and 500 ps on the east would not carry a wire across the block. The return
from bank 3 and from the packer is registered in its channel and again at the
west end, and gets the whole of *P4* for its flight. The pin channels leave
room for up to five hold buffers an SRAM input, which the size budget does
not count.

SLVT cells are at most 35% of all cells.

Size budget
-----------

The plan estimated 64,500 placed cells at 64 entries and aimed at 50,000.
The first synthesis of the full RTL (run ``first`` in ``runs/``) gave
117,027 cells and 137,705 placed, so ``SB_ENTRIES`` was set to 40, the lowest
setting, and the units were reduced where the function stays the same (the
read registers behind the hot-page and regfile macros, one bank queue entry,
a byte-masked merge register). The planned size is corrected to the measured
one below, since no setting of ``SB_ENTRIES`` reaches 50,000.

.. list-table::
   :header-rows: 1

   * - Part
     - Plan (64 entries)
     - Measured (40 entries)
   * - store buffer
     - 14,000
     - 18,637
   * - packer with slot CAM
     - 12,000
     - 23,783
   * - hot pages with bank datapaths and merge registers
     - 13,000
     - 32,745
   * - probe
     - 9,000 with ingress and egress
     - 5,253
   * - egress
     -
     - 14,139
   * - promotion, registers, crossings
     - 3,000
     - 2,405
   * - whole block at synthesis
     - 51,000
     - 97,433
   * - placed, with scan, taps excluded, and repair buffers
     -
     - 117,974
   * - hold buffers on SRAM inputs, clock tree
     - 13,500
     - not yet built
   * - planned placed size
     - 64,500
     - about 125,000

The unit figures come from synthesis of each unit alone at SS, and the block
figures from runs ``first`` and ``rtl40``. The largest costs are the 512-bit
datapaths of the four banks, the slot CAM's three compare ports (probe,
eviction search and page query over 128 addresses), and the six-entry east
line queue. The hold buffers and clock tree are the plan's estimate until the
clock tree is built.

Scan
----

Scan uses mux-D scan flops. There are 16 chains in ``clk`` (``scan_in[15:0]``
to ``scan_out[15:0]``) and one in ``hclk`` (``scan_in[16]`` to
``scan_out[16]``). Chains stay within one clock domain, so they need no
lockup latches. They are stitched by location after a first global placement
and balanced in length. A chain never ends on the first stage of a
synchronizer. Every clock gate has its test enable on ``scan_en``, which gets
its own buffer tree.

The flow's SDC leaves ``scan_en`` free, so that shift paths through gated
clocks get hold repair. Only the sign-off modes hold it, at 0 in ``func`` and
at 1 in ``shift``. The scan ports are timed against 40% of the clock period.

Late changes
------------

Two changes follow the netlist freeze. Each is a script on the routed database
with the clock tree frozen, adds at most 300 cells, moves at most 1% of the
instances, and is proven equivalent to the patched RTL and signed off again.
New flops join existing clock leaves and scan chains.

.. list-table::
   :header-rows: 1

   * - Change
     - Function
   * - allocation hold
     - While fewer than four SB entries are free, a store that misses both
       the SB and the hot pages waits at the input, and ``st_ready`` stays low
       until four entries are free.
   * - promotion fence
     - ``CTRL`` bit 4, carried into ``clk`` with the configuration, blocks new
       promotions while it is set. Demotions under way finish.

The allocation hold adds one term to the store decision loop, which is why the
base keeps 10% of the period there as slack. It relies on the eviction rule,
which keeps evicting while a store waits and while fewer than five entries
are free, so ``st_ready`` always rises again. Control bit 4 is reserved and
reads as zero in the base revision.

The base layout carries spare cells (flops, muxes, NAND and NOR gates and
inverters) next to the store decision logic, the promotion controller and the
register block, with flops in both clock domains next to the register block.
If a change breaks LVS, shorts are cleared first, then opens, then device
mismatches (LVS Debugging Methodology, section "Fix in the right order").

Verification
------------

The testbench, its runs and their figures (``store_gbps`` and
``probe_cycles``), the reference model, and the Murphi models of the messages
and of the store decision pipeline, with their sizes and what they leave out,
are described in ``doc/verification.rst``.
