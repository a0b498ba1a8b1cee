Arnstadt-WCB specification
==========================

Arnstadt-WCB is the write-combining buffer of a CXL memory-semantic SSD
controller. It sits between the CXL.mem transaction layer on the west edge and
the flash translation back end on the east edge. Host stores arrive as 64-byte
lines with 64 byte enables and are combined in a store buffer (SB). Pages that
collect enough lines in the SB are promoted into a hot-page store of sixteen
4 KiB frames. Full lines of other pages are packed into 4 KiB sectors when the
packer has room and the east port has slack. Everything leaves on the east line port, one beat per cycle.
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
     - full lines of cold pages, at most one in four cycles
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
The kit's FF libraries lack the A to Y arc of the RVT cells XOR2x1, XOR2x2,
XNOR2x1 and XNOR2x2, so an instance of them would go untimed for hold at FF.
This is a gap of the kit's libraries. Synthesis and every repair step are
barred from those four cells, and ``check-cells`` fails on any instance of
them in the placed or the final layout.
The route and ECO stages repair on the layout tool's own extraction, with a
hold margin of 10 ps. That extraction gives a net about 13% more capacitance
than OpenROAD's, on which sign-off times, and read hold at FF up to 22 ps
better and setup at SS up to 39 ps worse than sign-off (run ``correl-1``).
Every routed stage therefore reports its timing on OpenROAD's extraction,
which agreed with sign-off to 0.8 ps at its 20 worst setup and 20 worst hold
ends. The last stage times hold there and delays every input with less than
3 ps at FF, and then does so once more, because its own buffers and their
wires move the hold of nearby ends by a few ps.

A core reset alone discards every buffered line, every hot page and all page
state, and clears the status and the event counters, which are kept in
``clk``. The synchronized core reset clears ``st_ready`` and ``pq_ready``, and
both stay low until it has ended, so no store or probe is accepted by logic in
reset. ``ln_valid``, ``mq_valid`` and ``pr_valid`` are low from the first
``clk`` edge at which the synchronized reset is seen, so no east transfer
starts during it. The register block keeps its configuration and sends it into
the core again once the core reset has ended. Until that word arrives the
core holds ``enable`` low, so no store is accepted before it.

A fabric reset alone returns the configuration registers to their reset
values and sends those into the core, where traffic continues. The event
counters run on in the core and are not cleared. The register block's copy
of status and counters is cleared, so those registers read zero until the
next status word arrives, a few ``hclk`` cycles after the reset ends. The
reset drops a status word that was requested before it, so that word is a
snapshot taken after the reset has ended. After both resets the registers
therefore never show status or counts from before the core reset, in either
order of release. The register block captures an address phase even while
its synchronized reset is asserted, and holds ``ahb_readyout`` low in that
data phase until the reset has ended. The first transfer after ``hresetn``
rises is therefore neither lost nor completed by logic in reset.

There are two modes. ``func`` is the functional mode at the periods above.
``shift`` is scan test, with both clocks pulsed at 100 MHz and ``scan_en``
free, so that it covers the shift and the capture cycles.

Store buffer
------------

The SB holds ``SB_ENTRIES`` lines (40 to 64, set to 40, see the size budget).
Its tags sit in a flop CAM, with a free list and an age order. Line data sits
in eight ``fakeregfile_64x64`` lanes and the byte-valid masks in a ninth.

Store path
~~~~~~~~~~

A store is accepted into the west input register, which gives it a 4-bit
store number, and moves into one of two skid slots as soon as one is free.
Its data is set to zero outside its byte enables on the way. The oldest slot
is copied into a head register, so that the CAM match starts at a flop.
``st_ready`` is set for the next cycle while at most two stores will wait for
a decision.

Each store is decided in one cycle (*D*) from the head register. The inputs
are the SB CAM match, the hot-page tag and dirty-bit lookup, the state of the
store's page and of any page being promoted or demoted, and a free entry
chosen one cycle ahead. The loop ends at ``st_ready``, the head register's
clock gate, the skid pointers, the chosen entry and the valid bits, and the
match only gates its last step. The outcome follows these rules in order.

#. A store whose line is in the SB merges there.
#. Otherwise, a store to a hot page goes to its bank when the line is dirty in
   the frame, or when the store is a full line and the page is not promoting.
#. Otherwise the store allocates a new entry. A partial store to a clean line
   of a hot page is one of these, and so is a store whose line has an older
   copy in the packer.
#. With no free entry, the store waits in the skid and ``st_ready`` falls.

A store with no byte enable leaves the skid without effect. In *D* + 1 the
lanes and the mask regfile are written from the slot. The lanes are written
under the regfile's bit mask, so a merge needs no read. An allocation writes
the whole line, zero outside the enables. The mask regfile is written with the
byte enables on allocation and with ones under the byte enables on a merge.
An entry counts as full once a full store has allocated it or merged into it,
so a line completed by partial stores stays a partial line with a full mask.

While a probe is at its lookup, a later store to its line is not decided, so
a probe never sees a store accepted after it. While more probes wait behind
it, no later store is decided at all. Both stalls can lower ``st_ready``.
``st_ready`` is also low from the second cycle after the sixth store
accepted behind the probe at its lookup, for as long as that probe waits, so
at most seven stores are numbered after it. A store that waits for a
decision is one of the last three accepted, so its number then lies between
two below and seven above the probe's, and the fence and the probe's pending
check, which compare 4-bit numbers modulo 16 with the split at 8, find the
true order however long the probe waits.

Eviction
~~~~~~~~

The SB evicts while its occupancy is at or above the smaller of
``SB_WATERMARK`` and ``SB_ENTRIES`` − 4, during a flush, and whenever a store
waits for an entry. Eviction is a pipeline of its own. Entries that it has
already picked when the occupancy falls below the level still leave, so
eviction can end some entries below the level, and how far below is free.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *C* − 2
     - an entry is picked, and its tag and full bit are registered
   * - *C* − 1
     - the picked line is searched in the slot CAM, and the result is
       registered
   * - *C*
     - the destination is chosen, its place is reserved, and the entry leaves
       the store match
   * - *R* (*C* + 1 or later)
     - regfile read, in the first cycle without a probe read
   * - *R* + 1
     - the data is written at the destination straight from the regfile
       outputs, and the entry is freed

The entry drops out of the store match in the cycle in which it is chosen, so
a store to its line allocates a new entry instead of merging into data that
is already on its way. A store decided on the candidate's line in that cycle
holds the eviction back, and the store merges first. The reservation takes
the next place in the line's bank queue for a frame, the next slot of the
open sector for the packer, or an east line queue entry for a single line.
An entry whose destination has no free place is not chosen, and the data
follows in reservation order.

The pick order is a move of the promoting page, the oldest eligible entry, a
marked entry due for a new search, and, while a store waits, a full line of
the promoting page that waits for the move. While eviction is wanted, every
second cycle puts the marked entries ahead of the oldest entry and the oldest
entry ahead of a move, so that neither a burst of searches nor a move that
waits for its bank stops eviction.

.. list-table::
   :header-rows: 1

   * - Leaving line
     - Destination
   * - full line of a hot page
     - its frame, whose dirty bit is set at *C*
   * - line with an older copy in the packer
     - the packer only, and only when the line is full, not of the promoting
       page, and the packer can take it. Otherwise the entry is marked and
       passed over.
   * - full line of a promoting page
     - east alone until the promotion's move starts, and from then none, since
       it waits for the move into the frame
   * - full line of a cold page
     - the packer when it can take a line that cycle, else east alone with a
       full mask
   * - partial line
     - east alone with its mask

The first row does not use the search, because the packer never holds a
copy of a line that a frame can still send east. A frame is taken only once
the packer holds no line of its page, no line of a hot page is packed, and a
demoting frame takes stores only to the lines that it still holds dirty. The
second row keeps a line from overtaking its own packed copy. The search
compares line address bits 15:0 only, so it may report a packed copy that
does not exist. Such a false hit only holds the entry back or sends a full
line of a cold page into the packer, and neither can lose or reorder data.
Marked entries are searched again after a sector has drained, and every mark
is cleared when nothing else may leave. Two cases would otherwise stop
acceptance while a store waits for an entry.

* When a store waits, or a flush is emptying the SB, and every entry that
  could leave is barred by a packed copy, the open sector is closed at once,
  so that the packed copies drain and the entries may follow them. The test
  leaves out the entries between their pick and *C*, at most two, because
  the marks may be cleared while those are on their way.
* When nothing else may leave during the move, full lines of the promoting
  page go east alone. They then leave ahead of anything that the frame will
  later send east.

A promotion that must first demote its victim waits at least two cycles for
each dirty line of the victim, while the stores may add a line to the SB in
every cycle. The promoting page's full lines therefore leave east as cold
lines do until the move starts, so that the SB does not fill with lines that
cannot leave.

The regfiles' one read port serves probe reads first. An eviction read that
has waited 4 cycles behind probe reads lowers ``pq_ready`` for one cycle.

Hot pages
---------

The hot-page store holds sixteen 4 KiB frames as 4 sets of 4 ways. Page tags,
frame valid bits, per-line dirty bits and pseudo-LRU bits sit in flops. The
data sits in four banks, each a pair of ``fakeram7_256x256`` macros that hold
the two halves of a line. The macros are single-port, have no write mask and
hold their read data until the next read, so a bank needs no read register.

The store decision compares all 16 tags and selects every frame's dirty bit
by the line index in parallel. A store that goes to a bank sets the line's
dirty bit at the end of *D*, and its request enters the bank from a register
in *D* + 1, with its data and byte enables from the skid slot.

Each bank holds a store queue of one entry, the row of one move that waits
for its fill, and a merge register of one line with a byte mask. It serves a
waiting move first, then its queued store, then the store that arrives from
the request register.

.. list-table::
   :header-rows: 1

   * - Request
     - Work at the bank
   * - store to the line in the merge register
     - merged at the head of the queue, one per cycle, also while the read of
       that line is outstanding
   * - full store, or move with its fill
     - loads the merge register in full once the register is free (empty,
       clean, or written back in the same cycle)
   * - partial store to another line
     - loads its bytes and their mask into the free merge register, and the
       line is read from the macros. When the read data arrives, the bytes
       outside the mask are filled in and the merged line is written, and the
       next store may load the register in that cycle.
   * - demotion read
     - waits while a queued or arriving request, or a probe between its
       lookup and its data read, holds its line. A modified copy in the merge
       register is taken without a macro access, otherwise the macros are
       read, and the merge register drops the line either way.
   * - no request
     - a modified merge register is written back and kept as a clean copy

The macros do one access a cycle, chosen from flops in this order: a probe
read, the write of a line whose read data has just arrived, a demotion read,
a read for the merge register, and the write-back of the merge register. A
stream of partial stores to different dirty lines of one bank therefore runs
at one store every two cycles. A bank offers a place to the store decision
only when the queue will have room whatever probes and demotion reads do
meanwhile, and ``st_ready`` falls while a store to a full bank waits. A move
is reserved only into an idle bank with a clean merge register, so that its
fill loads the register in its own cycle. An access that probes have cancelled
in 4 cycles running lowers ``pq_ready`` for one cycle.

Promotion and demotion
----------------------

A page is promoted when a store allocates an SB entry for it and the number of
its lines in the SB, the new one included, reaches ``PROMO_COUNT``. Promotions
run one at a time. A request made while another promotion runs waits in a
two-entry queue and starts when that one ends. Until it starts the page is
cold, so its full lines may be packed, and the slot-CAM query below, made
before the frame is taken, catches them. A page is not promoted while
any frame carries its tag, whether the frame is hot or demoting, so a page
whose old frame still demotes cannot be promoted into another frame.

#. The promotion takes an invalid way of the set, or else the pseudo-LRU way.
   If that frame is valid, its demotion starts, and the promotion waits
   until the frame is released.
#. The slot CAM is queried for the promoting page. If the packer may hold any
   of its lines, reserved slots included, the open sector is closed early and
   the query is repeated until it finds none, because a later demotion could
   otherwise overtake the older packed copy.
#. The frame takes the page's tag with every line clean.
#. Every full SB line of the page moves into the frame and its entry is
   freed. Partial lines stay in the SB.

The page counts as promoting from the start of the promotion until its move
has ended. Until the frame is taken, stores to the page use the SB. Until the
move starts, the page's full lines leave east alone as eviction reaches them,
as the eviction rules state, and from then on they wait for the move. Until
the move has ended, a full store to a line that is clean in the frame still
takes an SB entry and reaches the frame with the move, so that the move and a
stream of stores to the page do not wait for each other at the banks. The SB
marks the page's entries for the move through its probe compare, in a cycle
without a probe lookup, or after 4 cycles by lowering ``pq_ready`` for one
cycle. The page query compares page bits 11:0 only, so a false hit closes the
sector early and delays the promotion, and loses nothing.

The demotion reads each dirty line of the old frame in index order and sends
it east as kind 3, while stores to both pages keep arriving. Each line
reserves its place in the east line queue with its read, and from that
reservation it counts as streamed. Outside a flush, a read takes a place only
after a cycle in which the SB reserved none, so that demoted lines take the
cycles that the SB leaves free. A store to a line that is still dirty in
the frame merges into the frame, and every other store to the demoting page,
full ones included, is handled as a cold store. The line at the scan pointer
is still dirty in the cycle of its read, so a store decided in that cycle
lands in the bank ahead of the read. The frame is released only when every
dirty line has been read and no bank queue, waiting move, merge register or
arriving store holds anything of it, so that no late write-back can reach the
next page in that frame.

A flush waits for a running promotion to end and takes no promotion request
until it has ended. It evicts every SB entry that was valid at its start,
closes the open sector and demotes every valid frame in frame order. It then
waits only for what it sent. Every sector that held a line when it closed the
open one must have drained, and every line reserved in the east line queue
before its last frame must have left on ``ln_``, counted as a miss request
counts them. Later stores cannot hold the flush, so it also ends while stores
continue. A flush written while one runs extends it. Once past its last
frame, the running flush repeats every step from the eviction, so it ends
only when all that was stored before the last write has left.

Packer
------

The packer fills one 4 KiB sector of 64 slots while the other drains. The
sectors are double-buffered in four ``fakeram7_64x256`` macros, a pair for
each sector. Each slot's line address is kept in a slot CAM in flops for
searches and probes, and in the ``fakeram7_128x64`` remap SRAM as the sector
header.

Packing is opportunistic. A full line of a cold page enters the open sector
when the packer can take it in that cycle and goes east alone otherwise, so
acceptance never waits on the packer. Every sector adds eight header beats to
its lines, so the packer takes a line only while the east port has slack: the
east line queue has stayed empty for the last eight cycles, as long as a
header takes, or ``ln_ready`` has just held the ``ln_`` register. A queue that
empties for a few cycles now and then is not slack, because a sector that a
line opened there could be closed early by a promotion and then take its
header beats from the queued lines. Nor is a full queue while ``ln_ready``
takes a beat in every cycle. A stream of new lines that leaves the queue empty
for fewer than eight cycles at a time therefore leaves as single lines, one
beat per store, with promotion on or off. A line with an older packed copy may
only follow that copy into the packer, so it is offered a place whenever it
reaches *C*, slack or not. The remap SRAM is single-port, and each packed line
costs a write and, at drain, a header read, so the packer never offers a place
in the cycle after a reservation, and offers one to other lines at most in
every second cycle, also while it is idle. A full cold line whose eviction
reaches *C* in the other cycle goes east alone. The packer also takes no line
while a reserved line waits for its fill or its SRAM write. The fill comes at
*C* + 2 at the earliest and the SRAM write a cycle later, so the packer takes
at most one line in four cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *C*
     - the SB reserves the next slot of the open sector
   * - *C* + 1
     - the slot's header entry is written into the remap SRAM and its address
       into the slot CAM, where searches and page queries see it
   * - *F*
     - the line is loaded into the fill register, and the slot answers probes
       from *F* + 1
   * - *F* + 1 or later
     - the fill register is written into the sector SRAM, in the first cycle
       in which no probe reads that sector

A sector is closed when it is full, when ``FILL_TIMEOUT`` cycles have passed
since its first reservation, or early as stated above. A request to close
early is kept while the other sector still drains, and a sector that holds no
line is never closed. It leaves as 8 header beats (kind 1), each assembled
from eight remap reads, with zero entries for unfilled slots, and then one
line beat (kind 2) for each filled slot in slot order. A line beat can leave
every fourth cycle and a header beat about every eleventh. A sector starts
only after every line reserved in the east line queue before it was closed
has left. A slot stays in the CAM until its beat has left the block, and the
sector becomes free with its last beat.

A line can be packed into two slots, in one sector or in both. A probe reads
the newest filled slot of its line, a slot of the open sector before one of
the draining sector and a higher slot before a lower one. The older slot
still drains in slot order, and the back end applies the slots in order.

Probes
------

A probe is accepted into the west input register with the store number of
the last store accepted in or before its cycle, so a store accepted with it is
ordered first. Behind the input register, two skid slots hold waiting probes.
The head probe is looked up in every holder in the cycle after acceptance
(*P1*).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - *t*
     - probe accepted into the west input register
   * - *P1* (*t* + 1)
     - lookup in the SB CAM, the hot-page tags and dirty bits, the bank merge
       registers and the slot CAM. A dirty hot line is the only copy, so it
       wins over an SB or packer hit.
   * - *P2*
     - hot-page and packer reads issued from flops, and the packer reads its
       sector SRAM
   * - *P3*
     - the bank reads its macros, or takes its merge register when that holds
       the whole line, and the SB reads its regfiles
   * - *P4*
     - the data reach the probe unit at the west end and are merged, SB bytes
       over packed bytes, into the first return register
   * - *P5*
     - miss request to the egress when the mask is not full, second return
       register
   * - *P6*
     - return register next to the west pins
   * - *t* + 7
     - ``pr_*`` driven

Probe reads have priority at every SRAM port. The SB and packer data are read
together when a newer partial SB line covers an older packed line, and the SB
bytes win. The SB's regfile outputs, which hold until the next read, serve as
its read data register, so it reads one cycle after the other holders.

A probe waits at *P1* while a store accepted before it, or in its cycle, is
still in the skid, the decision register or a bank queue, until those stores,
and only those, have landed. An SB entry chosen for eviction stays visible to
probes until its data has been written into its destination, which becomes
visible in the same cycle, so a probe reads exactly one holder; a probe waits
only while its line has a move into a frame that still waits for its data.
The pipeline model checks the other form of this rule, in which a probe waits
for every eviction of its line between choice and delivery, so the form that
is built rests on the bench alone. Later probes wait behind it, because returns
stay in order. ``pq_ready`` is low for one cycle after a background access
has waited 4 cycles for a port held by probes, and low while the miss queue
has fewer than eight free entries. All of these count as contention, add to
the 7 cycles, and each return is marked by ``pr_valid``.

A probe whose return mask is not full sends a miss request to the egress at
*P5*, with a snapshot of the east line queue's reservation count taken at
*P1*.

Egress
------

The east line queue has six entries in reservation order, fed by the SB's
single-line evictions and the demotion stream. When both reserve in one
cycle, both take an entry and the SB's is ordered first, so the queue offers a
place only while it has room for two. A reservation writes the entry's address
and kind, and the fill writes its data and mask straight from the regfile or
macro outputs. An SB line holds its entry for three or four cycles, so six
entries keep one line a cycle moving. With five, the ``workload`` run measured
57.58 GB/s, below its limit of 57.6.

The ``ln_`` register next to the east pins is loaded when it is empty or its
beat leaves. It takes the filled queue head before the packer's next sector
beat, so a sector drains in the cycles that queued lines leave free and a
stream of single lines keeps one line a cycle moving. The two take turns
when both wait and something waits for the sector: a sector closed early, or
one that a flush, a promotion's query or a store with every entry barred
asks for while it drains. The choice is made from flops, and
``ln_ready`` only selects the load at the register and moves the queue head.
The register's clock gate opens on an offer alone, so that the port input
never reaches a gate's enable. When a sector
closes, the egress counts the lines in the queue, reserved ones included, and
the sector's first beat waits until that many have been loaded into the
``ln_`` register.

Miss requests wait in a queue of 16. Each is released to the ``mq_`` register
once every line counted in its snapshot has left on ``ln_``, so the back end
never answers a probe with data older than the block had accepted. Lines that
leave are counted one cycle late, which keeps ``ln_ready`` off the counters
and can only delay a request. A request that finds the queue empty and nothing
to wait for goes to the ``mq_`` register at once and is offered in *P6*
(*t* + 6). Miss requests leave in probe order, and without contention one is
offered within 8 cycles of the probe's acceptance. The east beats that a
request must follow are contention and add to the 8 cycles.

A request's wait is its snapshot less the queue lines counted as left, taken
when the request arrives at *P5*, and it falls by one for every queue line
that leaves after that. Lines leave in reservation order, so the lines that
it waits for are exactly the first ones to leave. A line that is counted in a
snapshot but not yet counted as left is either in the queue or in the ``ln_``
register, because a line that leaves is subtracted from the next cycle on.
The queue holds at most six lines and the register one, so at most seven
lines are outstanding and a wait never exceeds 7. Lines reserved between
*P1* and *P5* only lower the difference, and a negative difference gives a
wait of 0. The wait is four bits wide and saturates at 15, so it holds every
count up to twice the largest that can occur. An assertion in
``wcb_egress.sv`` (``miss_wait_in_range``) fails any run in which a request
arrives with a wait above 7.

The largest wait needs six reserved lines in the queue and a queue line held
in the ``ln_`` register by a low ``ln_ready`` at the probe's *P1*. A single
source cannot fill the sixth entry, because the queue stops offering a place
at five, so the sixth comes from an SB eviction and a demoted line reserved in
the same cycle while four entries are in use. The request must then stay out
of ``mq_`` until all seven lines have left on ``ln_``.

Rules checked by the protocol models
------------------------------------

The message order and the store decision pipeline were checked in two Murphi
models (``doc/models.rst``) before the RTL of those units was relied on. The
design must keep every rule below. Each rule with a switch in the models was
needed to remove a counterexample, and each counterexample is a directed
bench run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Section
   * - The entry chosen for eviction drops out of the store match in the
       cycle in which it is chosen.
     - Eviction
   * - An eviction takes its place in its destination's order when it is
       chosen, and the place is filled when the regfile read returns. An
       unfilled bank queue entry or east queue head waits for its data. Miss
       requests count reserved east entries as older beats.
     - Eviction, Egress
   * - A probe waits at its lookup while its line has an eviction between
       choice and delivery.
     - Probes
   * - A probe waits only for the stores to its line that were accepted
       before it or in its cycle.
     - Probes
   * - A demotion read is a bank operation in the order of the requests for
       its line, takes the merge register's copy and empties it, and the
       frame is released only when no bank queue or merge register holds any
       of it.
     - Hot pages, Promotion and demotion
   * - A demotion read of a line waits while a probe of that line is between
       its lookup and its data read.
     - Hot pages
   * - A demoting frame takes only stores to its lines that are dirty and not
       yet streamed.
     - Promotion and demotion
   * - A probe of a line packed in several slots returns the newest slot.
     - Packer
   * - Promotions run one at a time, a page that reaches the count during
       another promotion is promoted at a later allocation, and a frame is
       taken only after its demotion has ended. The RTL queues such a request
       instead, which the model does not hold.
     - Promotion and demotion
   * - The promotion takes the frame only when the packer holds no line of the
       page, reserved slots included.
     - Promotion and demotion
   * - An SB line over an older packed copy may leave only into a later slot
       of the packer.
     - Eviction

The models are small. The message model has 2 lines in 2 pages, 1 frame,
2 SB entries, 2 sectors of 1 slot, an east queue of 2 and 2 stores per line.
It leaves out the header beats, the remap SRAM, the probe latency, the
register block and the SB's part of the flush, and holds at most one eviction
between choice and delivery, one probe and one miss request. The pipeline
model has one hot and one cold line and no promotion or demotion, does not
hold the return to 7 cycles and leaves out the lowering of ``pq_ready`` for
starved accesses. A second way of a set taken while the first still streams
the same page is not modelled and rests on the one-at-a-time rule. The models
close sectors at any time, so they neither confirm nor refute the early close
of a sector when a store waits and no entry may leave. The approximate slot
CAM compares, the probe fence on later stores and the 4-bit store numbers are
in neither model.

Registers
---------

The AHB-Lite subordinate on ``hclk`` holds ``CTRL`` (enable, flush),
``PROMO_COUNT``, ``SB_WATERMARK``, ``FILL_TIMEOUT``, ``STATUS``, the event
counters and ``CONFIG``. The configuration crosses into ``clk`` as one word
with a four-phase request and acknowledge handshake that runs all the time,
so the whole word is sent again as soon as the last transfer has ended, and
after either reset. A flush rides on the next configuration word. The event
counters count in ``clk`` and are cleared by the core reset only. Status and
a snapshot of the counters cross back the same way. Control bit 4 is
reserved for the promotion fence and reads as zero in the base revision.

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

The floorplan script sizes the core from the synthesized area. For run
``rtl40`` (40 entries) that is 14,842 um² of cells, 1,845 um² added by scan
and about 497 um² of taps, so the core is
(14,842 + 1,845 + 497 + 31,036) / 0.46 = 104,827 um². Its height is
√(104,827 / 2.5) = 204.8 um, rounded to whole rows and M4 tracks (steps of
2.16 um), which gives 205.2 um. Its width is 104,827 / 205.2 = 510.9 um,
rounded to whole sites and M5 tracks (steps of 0.432 um), which gives
511.1 um. The die adds a margin of 2.16 um on each side.

Macro rows
~~~~~~~~~~

Every macro has its signal pins on M4 along one long edge, and obstructs M1 to
M4 only. Macros are placed flush with a core edge, in R0 or MY only, with
halos of 2 um. Positions are from the west core edge, as placed in run
``rtl40``.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - south edge, 40 to 426 um
     - the 8 hot-page macros, bank 0 in the west, as four mirrored pairs
       (96.5 um each) that abut back to back
   * - north edge, 40 to 187 um
     - the 9 SB regfiles above banks 0 and 1, the mask regfile alone with its
       pins facing the west end, then four mirrored pairs
   * - north edge, 265 to 493 um
     - the 4 sector macros as two mirrored pairs, then the remap SRAM on its
       own channel, 18 um short of the east core edge
   * - west end, 0 to 40 um
     - west port registers, skid, SB CAM and store decision, probe pipeline
   * - band between the rows
     - promotion, egress, the hot-page bank registers and read return, bus
       repeaters
   * - east end, 426 to 511 um
     - east port registers

The band is 205.2 − 84 − 46.8 = 74.4 um high under the packer and
205.2 − 84 − 28 = 93.2 um under the regfiles. From 187 to 265 um the north
row is open, so the band there reaches the north edge. The packer was first
placed above banks 2 and 3, where it closed the north row over the middle of
the die, and the global route overflowed there (run ``packer``).

Pin channels
~~~~~~~~~~~~

The two macros of a pair face one vertical channel. The channel carries
every pin's wire along its length on the vertical layers, M3, M5 and M7,
which offer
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
     - 20 um
   * - regfile pair
     - 2 × 208 = 416
     - 11.8 um
     - 18 um
   * - remap SRAM
     - 138
     - 3.9 um
     - 18 um

Rows narrower than 14 um beside a macro get no taps, so the regfile and remap
channels are widened to 14 um of rows between two 2 um halos. The sector
pairs' channels are 20 um, narrower than their track count asks: at 30 um the
north-east SRAM row reached west over the pin edge of bank 2's high SRAM,
where the west-east traffic enters the band, and global routing overflowed in
100 gcells there (run ``route-5``); at 20 um it overflowed in 9 (trial
``t10``), and the channels' own mouths took some of the rest. Soft blockages
keep the channel mouths clear for the wires that leave them.

Below their mouths, the hot-page bank channels are held to 10% cell density
by a placement blockage, which leaves room for hold buffers and repeaters. The
bank registers and the read-return gates therefore stand in the band, so that
the SRAM wires rise in the channels and the buses between the banks run in
the band. Left free, the placer filled the channels of banks 1 and 2 with
that logic, and the buses between the banks then ran over the south row,
where only M6 runs west to east (run ``channels``).

Buses
~~~~~

The long west-to-east buses run on M4 and M6 in the band and on M6 over both
macro rows, with repeaters in the channels. The westward return from bank 3
and from the packer is one common bus. Where the north row is open, the band
is 205.2 − 84 = 121.2 um high and offers 121.2 / 0.048 = 2,525 M4 tracks, and
the full height offers 205.2 / 0.064 = 3,206 M6 tracks, of which the M6
straps take about 6%. The 2,760 bus wires of the plan take about half of the
5,540 tracks left there. In the placement of run ``channels`` about 4,600
nets cross the die there, and they fill M2, M4 and M6 in the band and M6 over
the south row to 84 to 115% of the 75% of their tracks that global routing
counts. The band is therefore only just tall enough, and the placement
density is held at 0.45 to spread the logic along it. Global routing keeps 20% of
the tracks of M2 and M4 back, 25% of M3 and M5 and 10% of M6 and M7, which
carry no pins. The VDD and VSS straps on M5 stand half a pitch apart, so that
one column of routing cells meets the rail vias of one net only. Global
routing still leaves cells one to three tracks over where the west-east
traffic enters the band east of bank 2, below the west end of the north-east
SRAM row (27 to 102 gcells in runs ``route-4`` and ``route-5``), which
detailed routing completes without a marker. With the packer channels at
20 um, run ``route-8`` left 18 cells one track over, in the band east of
bank 2 and at the mouth of the first packer channel.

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
at one place. The densest edge is the west south half at 6.1 pins per um,
which uses about one in six of the M4 and M6 tracks there.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - followpin rails on every row
   * - M5
     - straps, 0.12 um wide at a 5.4 um pitch, the VSS straps 2.7 um from the
       VDD straps; a macro grid at a 2.7 um pitch across each SRAM's M4
       supply pins, and at a 0.48 um pitch across each regfile's
   * - M6
     - straps, 0.288 um wide at a 12 um pitch, each under the M8 strap of
       its net
   * - M7
     - straps, 0.544 um wide at a 12 um pitch, each under the M9 strap of
       its net, joining M6 to M8 at their crossings; over the regfiles and
       the remap SRAM also at a 2.688 um pitch
   * - M8, M9
     - mesh, 1.6 um wide at a 12 um pitch, whose straps are the block's
       ``VDD`` and ``VSS`` pins

Signals use M2 to M7. M8 and M9 carry only the supply. The M6 straps were
moved under M8 in run ``grid``, which cut their share of the M6 tracks from
14% to about 6%. A via stack along the whole overlap of M6 and M8 left M7
shapes wider than the layer allows, so M6 now reaches M8 through the M7
straps, which take about 9% of the M7 tracks.

The static IR drop is at most 3% per rail, which is 21 mV of the 0.7 V typical
supply at which power is analysed. Each 256x256 macro is taken at 8 mW and
every other macro at 3 mW on top of its Liberty power, so the macros draw
8 × 8 + 14 × 3 = 106 mW, or 151 mA (estimate). The hot-page row draws 64 mW of
this along the south edge. In run ``signoff-1`` the ground of the regfiles
dropped 5.2% and their supply 2.3%, because each regfile met only two M5
straps of each net, so the macro grid's strap pitch was halved. At 2.7 um
(run ``route-3``) the regfiles still dropped 4.19% on the ground and 3.35% on
the supply: each draws about 8 mW on 234 um2, which its M5 straps carry up to
9 um to the nearest M6 strap of the net. Their own grid has M5 straps at
0.48 um. With it the ground of the regfiles still dropped 3.26% in run
``signoff-3``, as their M6 straps carried the current up to 6 um to the M7
straps of the core, 12 um apart; their grid, which the remap SRAM shares,
therefore has M7 straps at 2.688 um too, joined to M6 and M8. With them the
block dropped 1.35% on VSS and 1.15% on VDD (run ``signoff-5``). Cell power comes from the activity of the
``workload`` run. 

Clocking
--------

``clk`` enters on the north edge. Its trunk runs west to east in the band
between the macro rows, and branches run along the pin channels, so no clock
wire crosses a macro. The 31 SRAM clock pins (one on each RAM and two on each
regfile) are kept off the tree while it is built. Each SRAM then gets a clock
buffer of its own beside its pins, the size of the root buffer, fed from the
input net of the nearest ungated leaf. A regfile buffer is fed instead from
the tree buffer, at any level, whose arrival and distance promise the mean
arrival of the registers, because every register near the regfiles is behind
a clock gate. A separate macro tree would clock the SRAMs far from their
registers and multiply the hold buffers.

The tree is built with a skew bound of 30 ps, because every register on a
port path must stay within 30 ps of the mean clock arrival, and port budgets
count from that mean. Clock pins have a slew of at most 60 ps at typical.

Clock nets are routed on M4 to M7, and their wire estimate is taken from M5.
The platform's layer table gives M5 19.3 ohm/um, against the 51.4 ohm/um that
the platform assumes for clock wires, which is close to the mean of M1 to M3.

.. list-table::
   :header-rows: 1

   * - Figure, run ``cts-6`` (placement of run ``packer``, 64 entries)
     - Value (estimate)
   * - skew of the ``clk`` tree before the SRAMs were joined
     - 26.4 ps
   * - ``clk`` register latency at SS
     - 429 to 495 ps, mean 449 ps
   * - ``clk`` SRAM latency at SS
     - 386 to 483 ps, mean 443 ps
   * - ``hclk`` register latency at SS
     - 173 to 180 ps
   * - clock buffers
     - 3,068, of which 22 for the SRAMs

These figures rest on wires estimated from placement and on the typical-only
SRAM views. The tree has not been built on the 40-entry RTL.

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
   * - ``scan_en`` to the ``SE`` pins, in ``shift``
     - 10,000 − 4,000 − 30 = 5,970 ps (5,900 ps into ``hclk``)
     - a tree of up to 1,835 ps at SS on the routed base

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

After placement, run ``rtl40`` misses the period at one endpoint,
``u_store_buffer.next_addr[17]`` in the eviction pick, by 3.9 ps (SS, ideal
clocks, wires estimated from placement). The run records do not give the
slack of the store decision loop by itself, so its 111 ps reserve is not yet
confirmed.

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
and balanced in length. Once the clock tree is built, each chain keeps its
flops, head and tail, and is ordered again so that it visits the flops of one
clock leaf in a row, the leaves in the order in which the chain first reached
them. Neighbours on different leaves are clocked up to 35 ps apart at FF and
then need hold buffers in front of ``SI``, so this halves the hold buffers
(13,958 to 6,396 on the same placement, run ``cts-12``). A chain never ends on
the first stage of a synchronizer. Every clock gate has its test enable on ``scan_en``, which gets
its own buffer tree.

The flow's SDC leaves ``scan_en`` free, so that shift paths through gated
clocks and the paths from ``scan_en`` to the ``clk`` pins get hold repair. It
times no setup from ``scan_en``, which changes only at the shift period.
Sign-off holds ``scan_en`` at 0 in ``func`` and leaves it free in ``shift``,
where it is timed into every ``SE`` pin of both clocks at the shift period.
Its paths into the ``hclk`` pins are crossings in the flow's SDC and get no
hold repair. They keep their hold at FF because the reference register of
``clk`` is clocked about 100 ps after the ``hclk`` registers and the tree
delays ``scan_en`` by at least 183 ps there. The scan ports are timed against
40% of the clock period.

RTL freeze
----------

The RTL is frozen at commit ``711644a``, whose last change opened the ``ln_``
register's clock gate on an offer alone (run ``cts-11``). Coverage of the
bench called for no RTL change. A later change of the RTL needs a reason from
a report, a review or a failing test, and is made as a late change below.

The RTL of the egress changed after the freeze. The equivalence proof had
treated the reference's unknown values as don't care, because the egress read
its six-entry arrays with an index that can reach 6 or 7, and the reference
held selects with no matching branch. A proof on those terms can miss a real
difference behind an unknown value, and simulation and netlist can disagree
on such a read. The egress now reads its entry flags through a one-hot mask
and its head entry through an and-or select, so an index past the last entry
reads 0, and no reachable state behaves differently. The promotion
controller changed for the same finding. Six of its registers (the two
flags, the frame, the scan pointer, the flush position and the queue flags)
were held by an ``if`` chain or a ``case`` on one signal, and the reference
wrote an unknown default for the select that only the enable kept from being
loaded. Each now has one enable and a plain next value, so the reference
holds no unknown value, and that rewrite, as committed at ``63c0a17``, is
proven equal to the frozen controller (``make promotion-proof``). The flush
has changed in function since, so the proof reads the rewrite from that
commit. The saturating wait counter of the miss requests was checked at the
same time, and the Egress section derives that it never saturates.
Equivalence now runs with the reference's unknown values free, so the netlist
must agree whatever value they take.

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

Change plan
~~~~~~~~~~~

Both changes are patches to the frozen RTL, the reference model and the
documents, kept in ``eco/`` and applied in order by ``make eco-sources`` to a
copy of the sources in ``build/wcb_eco/src``. The layout change makes the same
edits on the routed database of the base.

.. list-table::
   :header-rows: 1

   * - Change
     - RTL edit
     - New logic (estimate)
     - New flops
   * - allocation hold
     - ``wcb_store_buffer``: a store that wants an entry takes one only while
       ``room`` is high, which is ``chosen_valid`` gated off while fewer than
       four entries are free and the page is not hot (``hp_sd_hot`` low).
       ``alloc``, ``pop`` and ``store_wait`` use ``room`` in place of
       ``chosen_valid``.
     - compares of ``sb_occupancy`` with ``SB_ENTRIES`` − 3, and with
       ``SB_ENTRIES`` − 4 while ``write_alloc`` is high, and the gating of the
       chosen entry, about 15 cells
     - none
   * - promotion fence
     - ``wcb_regs``: ``CTRL`` bit 4 in ``hclk``, bit 32 of the configuration
       word, its copy ``rg_fence`` in ``clk``, and bit 4 of the read data.
       ``wcb_promotion``: a request leaves the queue only while ``rg_fence``
       is low, and the queue is emptied while it is high. ``wcb``: the
       ``rg_fence`` wire between them.
     - the write enable and read-data bit in ``hclk``, and two gates in the
       promotion controller, about 10 cells
     - ``ctrl_fence`` and ``config_shadow[32]`` in ``hclk``, ``rg_fence`` in
       ``clk``, all in ``u_regs``

The allocation hold needs no flop, because the number of valid entries is
already registered: it is ``sb_occupancy`` plus the allocation in the write
stage (``write_alloc``), both flops of the store buffer. The new term
therefore settles early in *D*, beside the hot-page lookup, and enters the
loop on the leg of ``pop`` that the SB match selects. ``ready_next`` and the
``st_ready`` flop are not changed, so ``st_ready`` stays a flop output and the
match remains the last step of the loop. The term adds about two gate levels
to the hot-page leg, which the 111 ps kept for it must cover (estimate).

The fence crosses into ``clk`` as one more bit of the configuration word. It
is loaded into the ``hclk`` shadow with the other fields and taken into
``rg_fence`` by ``config_take`` once the request has passed its two-flop
synchronizer, so it needs no synchronizer of its own and is held stable by
the handshake like the rest of the shadow. The core reset clears
``rg_fence`` with the other ``rg_*`` flops.

Each new flop is placed on a spare flop of its own domain next to the register
block and joins an existing leaf and scan chain of that domain. ``ctrl_fence``
and ``config_shadow[32]`` join an ``hclk`` leaf of the register block and the
``hclk`` chain (chain 16). ``rg_fence`` joins a ``clk`` leaf that clocks the
other ``rg_*`` flops of the register block, and a ``clk`` chain that passes
them. The allocation hold uses spare gates next to the store decision only.

Verification
------------

The testbench, its runs and their figures (``store_gbps`` and
``probe_cycles``), the reference model, and the Murphi models of the messages
and of the store decision pipeline, with their sizes and what they leave out,
are described in ``doc/verification.rst``.
