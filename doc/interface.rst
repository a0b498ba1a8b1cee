Arnstadt-WCB interface
======================

Arnstadt-WCB is the write-combining buffer between the CXL.mem transaction
layer (west) and the flash translation back end (east) of a memory-semantic
SSD controller. This document specifies what is seen at its ports and
registers, fully enough to verify the block from them. Internal structure is
described in the specification (``doc/specification.rst``).

Addresses
---------

Every port carries a line address, which is device byte address bits 39 to 6.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the line address
   * - page number
     - 33:6
   * - line index within the page
     - 5:0
   * - hot-page set
     - 7:6
   * - hot-page tag
     - 33:8
   * - hot-page bank
     - 1:0 XOR 3:2 XOR 5:4

Bit ``i`` of a mask stands for byte ``i`` of the line, which is
``data[8*i+7:8*i]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - core clock, 900 MHz (1.111 ns). Every port except ``ahb_*`` is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk`` at the pin. It is
       synchronized by two flops.
   * - ``hclk``
     - fabric clock, 250 MHz, asynchronous to ``clk``. The ``ahb_*`` ports
       use its rising edge.
   * - ``hresetn``
     - fabric reset, active low, asynchronous at the pin, synchronized by two
       flops.

Either reset can be asserted alone.

* Core reset alone discards every buffered line, every hot page and all page
  state. ``st_ready`` and ``pq_ready`` come from flops behind the two-flop
  synchronizer, so they may still be high at the first three ``clk`` edges
  after ``rst_n`` falls. They are low from then on until the synchronized
  reset has ended. A store or probe accepted at those edges is discarded with
  the rest, and such a probe gets no return. ``ln_valid``, ``mq_valid`` and
  ``pr_valid`` are low from the first ``clk`` edge at which the synchronized
  reset is seen until it ends, so no east transfer starts while the core is in
  reset. A transfer that is offered when the core reset arrives is withdrawn
  (the back end must tolerate a withdrawn ``ln_valid`` or ``mq_valid`` at a
  core reset only). The configuration registers keep their values and are
  sent into the core again after its reset ends, before the first store is
  accepted. Status and event counters are kept in the core, so a core reset
  clears them. A core reset ends a flush in progress, or drops one not yet
  started, along with the data that it discards. ``CTRL.flush`` reads 0 once
  the next two status snapshots show no flush.
* Fabric reset alone returns the configuration registers to their reset
  values and sends those into the core. The event counters, which are kept in
  the core, are not cleared, and their snapshot is sent again. Core traffic
  continues without a pause, and so does a flush that the core runs.
  ``CTRL.flush`` then reads 0 until the next status snapshot arrives, and 1
  from then until that flush ends. A flush written but not yet sent into the
  core is dropped.
* The register block takes the address phase of a transfer even while its
  synchronized reset is asserted, and holds ``ahb_readyout`` low in that
  data phase until the reset has ended. The first transfer after ``hresetn``
  rises therefore completes normally and is never lost.

A port never accepts a transfer while the logic behind it is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``st_valid``
     - in
     - 1
     - west
     - a store is offered
   * - ``st_ready``
     - out
     - 1
     - west
     - the store is accepted when ``st_valid`` and ``st_ready`` are high.
       Driven by a flop.
   * - ``st_addr``
     - in
     - 34
     - west
     - line address of the store
   * - ``st_be``
     - in
     - 64
     - west
     - byte enables. A store with all 64 set is a full store, any other is a
       partial store. A store with no enable set is accepted and changes
       nothing.
   * - ``st_data``
     - in
     - 512
     - west
     - store data
   * - ``pq_valid``
     - in
     - 1
     - west
     - a read probe is offered
   * - ``pq_ready``
     - out
     - 1
     - west
     - the probe is accepted when ``pq_valid`` and ``pq_ready`` are high.
       Driven by a flop.
   * - ``pq_addr``
     - in
     - 34
     - west
     - line address of the probe
   * - ``pq_tag``
     - in
     - 8
     - west
     - tag returned with the probe's return and its miss request
   * - ``pr_valid``
     - out
     - 1
     - west
     - probe return, one for each accepted probe, with no backpressure
   * - ``pr_hit``
     - out
     - 1
     - west
     - the block holds at least one byte of the line
   * - ``pr_tag``
     - out
     - 8
     - west
     - the probe's ``pq_tag``
   * - ``pr_mask``
     - out
     - 64
     - west
     - bytes that the block holds. Zero when ``pr_hit`` is low.
   * - ``pr_data``
     - out
     - 512
     - west
     - the newest value of each byte under ``pr_mask``. Bytes outside the
       mask are zero.
   * - ``ln_valid``
     - out
     - 1
     - east
     - an east beat is offered
   * - ``ln_ready``
     - in
     - 1
     - east
     - the beat leaves when ``ln_valid`` and ``ln_ready`` are high. While
       ``ln_valid`` is high and ``ln_ready`` low, the other ``ln_*`` outputs
       hold.
   * - ``ln_kind``
     - out
     - 2
     - east
     - 0: single line with its mask; 1: sector header beat; 2: sector line;
       3: demoted hot-page line
   * - ``ln_addr``
     - out
     - 34
     - east
     - line address (kinds 0, 2 and 3); header beat number in bits 2:0, other
       bits zero (kind 1)
   * - ``ln_mask``
     - out
     - 64
     - east
     - bytes that the beat carries. All ones for kinds 1, 2 and 3.
   * - ``ln_data``
     - out
     - 512
     - east
     - line data, or eight header entries (kind 1)
   * - ``mq_valid``
     - out
     - 1
     - east
     - a miss request is offered
   * - ``mq_ready``
     - in
     - 1
     - east
     - the request leaves when ``mq_valid`` and ``mq_ready`` are high. The
       other ``mq_*`` outputs hold while it waits.
   * - ``mq_addr``
     - out
     - 34
     - east
     - line address of the probe
   * - ``mq_tag``
     - out
     - 8
     - east
     - the probe's ``pq_tag``
   * - ``ahb_sel``
     - in
     - 1
     - north
     - AHB-Lite HSEL
   * - ``ahb_addr``
     - in
     - 12
     - north
     - HADDR, byte address of a 32-bit register
   * - ``ahb_trans``
     - in
     - 2
     - north
     - HTRANS. NONSEQ and SEQ start a transfer.
   * - ``ahb_write``
     - in
     - 1
     - north
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - north
     - HSIZE. Only 2 (32 bits) is accepted.
   * - ``ahb_wdata``
     - in
     - 32
     - north
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - north
     - HREADY, the bus's ready
   * - ``ahb_readyout``
     - out
     - 1
     - north
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - north
     - HRESP, 1 for ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - north
     - HRDATA
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - north
     - scan chain inputs, chains 0 to 15 on ``clk`` and chain 16 on ``hclk``
   * - ``scan_out``
     - out
     - 17
     - north
     - scan chain outputs

Stores
------

A store is accepted when ``st_valid`` and ``st_ready`` are both high. The
block accepts one store per cycle while ``st_ready`` stays high. Stores are
applied in the order of acceptance, byte by byte: a later store's enabled
bytes replace an earlier one's. ``st_ready`` falls when the block has no room
for the next store, which happens in these cases:

* the store buffer has no free entry for a store that needs one;
* the hot-page bank of a store that goes to a hot page has a full request
  queue, as happens with partial stores to different dirty lines of one bank,
  which run at one store every two cycles;
* a probe waits at its lookup and the store is to its line, or more than one
  probe waits, since a store accepted after a probe must not land before the
  probe has read the line it waited for;
* a probe waits at its lookup and six stores have been accepted after it, so
  that at most seven are accepted behind a waiting probe;
* the core is in reset, or the ``enable`` bit is clear.

A store offered while ``st_ready`` is low is not taken, and the host keeps
offering it. There is no other bound on how long ``st_ready`` stays low.

Probes
------

A probe is accepted when ``pq_valid`` and ``pq_ready`` are both high. A store
accepted in the same cycle as a probe is ordered before it. Every accepted
probe gets exactly one return, with ``pr_valid`` high for one cycle, in the
order in which the probes were accepted.

* Without contention the return comes exactly 7 cycles after acceptance
  (acceptance in cycle *t*, ``pr_valid`` in cycle *t* + 7), whatever holds the
  data.
* Contention adds to this. A probe whose line has an older store still in the
  store pipeline or in a hot-page bank queue waits until those stores, and
  only those, have landed. A later probe waits behind it, because returns stay
  in order. The return of a waiting probe is marked by ``pr_valid`` as usual.
* ``pq_ready`` is low while the miss-request queue has fewer than eight free
  entries, as happens when ``mq_ready`` stays low. The probe at its lookup
  then waits too, so a low ``mq_ready`` also delays the returns of probes
  already accepted, and once two of them wait, later stores stall. This is
  contention too.
* ``pq_ready`` is low for one cycle when a background operation (an eviction
  read, a promotion move, a demotion read or a bank write) has waited 4
  cycles for a port that probes hold. This is also contention.

The return is the line as the block holds it in one cycle between the
probe's acceptance and its return, so it reflects every store accepted before
the probe. For each byte under ``pr_mask``, ``pr_data`` is the value of the
newest store accepted before the probe, or of a store accepted after it that
had landed by that cycle, as happens when a probe waits. The
block may hold a line partly, for example a partial store that has not yet
been merged with the back end's copy, so ``pr_mask`` need not be full.

A miss request carries ``pq_addr`` and ``pq_tag`` to the back end when the
return's ``pr_mask`` is not all ones (a miss, or a hit on part of a line).
The back end then supplies the bytes that ``pr_mask`` leaves out. Miss
requests leave in probe order, and each leaves only after every east beat
that carries an older copy of data of any line, and that the block had
committed to the east port before the probe's lookup, has left on ``ln_``.
Without contention and with ``ln_ready`` and ``mq_ready`` high, a miss request
leaves within 8 cycles of the probe's acceptance. The east beats that it must
follow are contention and add to the 8 cycles.

The probe latency figure ``probe_cycles`` is the largest number of cycles seen
from a probe's acceptance to its return or, for a probe with a miss request,
to the cycle in which the request is first offered, over probes that meet no
contention.

East beats
----------

The back end keeps an image of device memory and applies each beat as it
leaves. Beats of kinds 0, 2 and 3 write their line's bytes under ``ln_mask``.
Beats that write the same line leave in the order of the stores whose data
they carry, so the back end's image of a byte never goes back to an older
value.

Kind 0 is a single line with its mask: a partial line, or a full line of a
cold page that the packer could not take. Kind 3 is a dirty line of a hot page
that is being demoted or flushed, always a full line.

Kinds 1 and 2 form a sector. A sector is the contents of up to 64 slots.
It leaves as 8 header beats followed by one line beat (kind 2) for each
filled slot, in slot order. Beats of kinds 0 and 3 may come between them,
but the next sector starts only after the last line beat of this one. Header
beat *k* (``ln_addr`` = *k*)
carries the entries of slots 8\ *k* to 8\ *k* + 7, slot 8\ *k* + *j* in
``ln_data[64*j+63:64*j]``:

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Meaning
   * - 63
     - the slot is filled
   * - 62:34
     - zero
   * - 33:0
     - line address of the slot

A line can be packed into more than one slot of a sector, or into both
sectors. The later slot holds the newer data, and the back end applies the
slots in order.

Registers
---------

The registers are 32 bits wide and are reached through the AHB-Lite
subordinate port on ``hclk``. Only word transfers (``ahb_size`` = 2) to the
addresses below are accepted. Any other transfer gets the two-cycle ERROR
response and has no effect. A word write to ``STATUS``, a counter or
``CONFIG`` gets the OKAY response and has no effect. Reserved bits read as
zero and ignore writes.
Write data is taken in the data phase with zero wait states. A read has zero
wait states, apart from the reset rule above.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``: stores and probes are accepted. Bit 1 ``flush``:
       writing 1 starts a flush, and the bit reads 1 until the flush has
       ended (writing 0 has no effect). Bit 4 is reserved for a later
       revision and reads 0.
   * - 0x004
     - ``PROMO_COUNT``
     - RW
     - 16
     - bits 6:0, lines of a page in the store buffer that promote it. 0 turns
       promotion off. Values above 64 act as 64.
   * - 0x008
     - ``SB_WATERMARK``
     - RW
     - 32
     - bits 6:0, store-buffer occupancy at which eviction starts
   * - 0x00C
     - ``FILL_TIMEOUT``
     - RW
     - 1024
     - bits 15:0, cycles of ``clk`` after which a sector that holds at least
       one line is closed. 0 closes it in the cycle after its first line.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bits 6:0 store-buffer occupancy, bits 12:8 valid hot-page frames,
       bit 16 flush in progress, bit 17 a promotion or demotion in progress
   * - 0x014
     - ``STORE_COUNT``
     - RO
     - 0
     - stores accepted, modulo 2\ :sup:`32`
   * - 0x018
     - ``PROBE_COUNT``
     - RO
     - 0
     - probes accepted
   * - 0x01C
     - ``HIT_COUNT``
     - RO
     - 0
     - probe returns with ``pr_hit`` high
   * - 0x020
     - ``PROMOTE_COUNT``
     - RO
     - 0
     - pages promoted
   * - 0x024
     - ``SECTOR_COUNT``
     - RO
     - 0
     - sectors sent east
   * - 0x028
     - ``CONFIG``
     - RO
     - ``SB_ENTRIES``
     - bits 6:0 store-buffer entries of this build

Configuration written over AHB reaches the core a few ``hclk`` and ``clk``
cycles after the write. The counters count in the core and are sent with the
status as one snapshot. A core reset clears them, and a fabric reset does
not. At the rated clocks a new snapshot arrives every 6 ``hclk`` cycles, and
a ``STATUS`` or counter read returns one taken at most 9 ``hclk`` cycles
before its data phase ends.
When a promotion ends, bit 17 of ``STATUS`` clears one ``clk`` cycle before
``PROMOTE_COUNT`` counts the promotion. A snapshot taken in that cycle shows
bit 17 clear and ``PROMOTE_COUNT`` without that promotion, and every later
snapshot includes it.

The flush evicts every store-buffer entry, closes the open sector, and
demotes every valid hot page, so that once ``flush`` reads 0 again, every
byte that was stored before the flush started has left on ``ln_``. Stores and
probes may continue during a flush, which ends while they continue. A store
accepted during a flush may remain buffered.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - store and probe to one line in the same cycle
     - the store is ordered first, and the probe returns its bytes
   * - two stores to one line
     - applied in order of acceptance
   * - probe after a store to the same line
     - the probe returns the store's bytes, or waits for them (contention)
   * - east beats that write one line
     - leave in the order of the stores that they carry
   * - miss request and earlier east beats
     - the request leaves after every beat committed before the probe's
       lookup
   * - miss requests and probe returns
     - both in probe order
   * - east beats of different lines, and a miss request against later beats
     - the order is free
   * - AHB write of a configuration field and store traffic
     - the new value applies from some cycle after the write, and the order
       against stores in flight is free
   * - flush and new stores
     - stores accepted after the flush starts may stay buffered
   * - flush written while a flush runs
     - the running flush is extended, and ``flush`` reads 1 until every byte
       stored before the last write has left on ``ln_``
