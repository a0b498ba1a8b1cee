Arnstadt-WCB unit interfaces
============================

The block is flat, with one module for each unit under the top ``wcb``. This
document fixes the signals between the units and their timing, so that each
unit can be written and tested on its own. Port-level behaviour is in
``doc/interface.rst`` and the plan in ``doc/specification.rst``.

Conventions
-----------

* Every unit runs on ``clk`` and the synchronized core reset ``core_rst``
  (active high, synchronous), except ``wcb_regs``, which runs on ``hclk``.
* Cycle names: *D* is the store decision cycle, *C* the cycle in which an
  eviction or a move is chosen, *P1* the probe lookup cycle (the cycle after
  acceptance). A signal said to be "in cycle X" is valid during X and is
  sampled at the edge that ends X.
* "Reserve, then fill": a destination that takes data that is still being
  read gives a place in its order at the reservation and takes the data later.
  Fills come in the same order as reservations from one source.
* Signal names begin with the sending unit: ``sb_`` store buffer, ``hp_`` hot
  pages, ``pm_`` promotion, ``pk_`` packer, ``pb_`` probe, ``eg_`` egress,
  ``rg_`` registers (after the crossing into ``clk``).
* Line address 34 bits, page 28 bits, line index 6 bits, frame 4 bits
  (set in bits 3:2, way in bits 1:0), bank 2 bits, bank row 8 bits
  (frame in bits 7:4, line index bits 5:2 in bits 3:0).

Instances
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_store_buffer``
     - ``wcb_store_buffer``
   * - ``u_hot_pages``
     - ``wcb_hot_pages``
   * - ``u_promotion``
     - ``wcb_promotion``
   * - ``u_packer``
     - ``wcb_packer``
   * - ``u_probe``
     - ``wcb_probe``
   * - ``u_egress``
     - ``wcb_egress``
   * - ``u_regs``
     - ``wcb_regs``
   * - ``u_core_reset_sync``, ``u_fabric_reset_sync`` and ``u_*_sync*``
     - ``wcb_sync`` (two flops)

SRAM wrappers: ``wcb_sram_rf64x64`` (``fakeregfile_64x64``),
``wcb_sram_256x256``, ``wcb_sram_64x256``, ``wcb_sram_128x64``. Each wrapper
has the macro as instance ``u_macro`` and passes its pins through with a
common naming (``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``; the
register file has ``wclk``, ``wen``, ``waddr``, ``wmask``, ``wdata``,
``rclk``, ``ren``, ``raddr``, ``rdata``). Read data appears after the clock
edge that ends the cycle in which the address is presented, and holds until
the next read. The register file writes only the bits under ``wmask``. The
single-port SRAMs have no write mask and return no read data in a write
cycle. Clock gates are ``wcb_clock_gate`` (``clk``, ``enable``,
``test_enable`` = ``scan_en``, ``gated_clk``) around the kit's ICG cell.

Wrappers
~~~~~~~~

The wrappers pass the macro pins straight through, so the registers on SRAM
pins belong to the unit that uses the wrapper. The simulation models in
``sim/`` are written from the macros' Liberty and LEF pins, with every pin
active high. When ``wclk`` and ``rclk`` of the register file are one clock, a
read of the word that is written in the same cycle returns the old word. A
model drives ``x`` on its output, or into the addressed word, when an enable
is unknown.

``wcb_sync`` has the ports ``clk``, ``rst``, ``reset_value``, ``d`` and
``q``. Both flops take ``reset_value`` while ``rst`` is high, and the reset
synchronizers tie ``rst`` low. ``wcb_clock_gate`` latches ``enable`` while
``clk`` is low, so an enable must settle before the rising edge like any
register input.

Configuration into the core
---------------------------

``wcb_regs`` delivers, in ``clk``, from flops: ``rg_enable``,
``rg_promo_count[6:0]``, ``rg_watermark[6:0]``, ``rg_fill_timeout[15:0]``,
and a one-cycle ``rg_flush_start``. The core returns ``flush_busy``,
``sb_occupancy[6:0]``, ``hp_valid_frames[4:0]``, ``pm_busy`` and one-cycle
event pulses ``ev_store``, ``ev_probe``, ``ev_hit``, ``ev_promote``,
``ev_sector``, which ``wcb_regs`` counts in ``clk`` and sends across as a
snapshot.

Register block
~~~~~~~~~~~~~~

The AHB side takes an address phase in every cycle with ``ahb_ready`` high,
also during the fabric reset, and performs a write at the end of its data
phase. Read data is driven from the captured address in the data phase, so a
read right after a write sees the new value. A data phase held through three
cycles of the fabric reset is taken to be left over from power-up and is
dropped. A four-state simulation therefore needs ``ahb_ready`` high in at
least one cycle of the fabric reset, as an AHB-Lite interconnect drives it
while no data phase is in progress.

Configuration and status cross with four-phase handshakes that run all the
time, so each side sends its whole word again as soon as the last transfer
has ended. Neither handshake is reset by the core reset. The fabric reset
holds the request of the configuration handshake low, and the acknowledge of
the status handshake and its synchronized request high. A status word that
was requested before the fabric reset is therefore never taken, and the first
word after it is a snapshot taken once it has ended.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - configuration, ``hclk`` to ``clk``
     - 0 ``enable``, 7:1 promotion count, 14:8 watermark, 30:15 fill timeout,
       31 flush
   * - status, ``clk`` to ``hclk``
     - 6:0 occupancy, 11:7 valid frames, 12 flush, 13 ``pm_busy``, then the
       store, probe, hit, promote and sector counts, 32 bits each

A flush written over AHB rides on the next configuration word, and
``rg_flush_start`` is high for one cycle when the core takes it. The status
word counts ``rg_flush_start`` itself as a flush in progress, so
``flush_busy`` must rise in the cycle after it. ``CTRL.flush`` reads 1 from
the write until the second status word after the flush was delivered shows
no flush.

After a core reset ``rg_enable`` stays low until the next configuration word
arrives, and the other ``rg_*`` outputs hold their reset values until then.
The event counters run in ``clk`` and are cleared by the core reset only. The
fabric reset clears the status copy in ``hclk``, so the counter and status
registers read zero until the next status word arrives, a few ``hclk`` cycles
after that reset ends.

Store buffer and hot pages
--------------------------

Decision lookup, combinational in cycle *D*:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``sb_sd_addr[33:0]``
     - line address of the store at the head of the skid (from a flop)
   * - ``hp_sd_hot``
     - a valid frame holds the page and takes stores to this line: the frame
       is in normal state, or it is demoting and the line is dirty there
   * - ``hp_sd_dirty``
     - the line is valid (dirty) in that frame
   * - ``hp_sd_frame[3:0]``
     - the frame
   * - ``hp_sd_bank_ready``
     - the line's bank queue can take a store request this cycle (from
       flops, counting requests still in flight into it)

The store goes to the frame when it misses the store buffer, ``hp_sd_hot`` is
high, and the line is dirty or the store is full. A full store to a clean line
of the page on ``pm_promo_page`` takes an entry instead while ``pm_promoting``
is high, and the move takes it to the frame. A store to the frame waits while
``hp_sd_bank_ready`` is low.

Store request into a bank: ``sb_hs_valid`` in cycle *D* sets the line's dirty
bit at the end of *D*. The request itself (``sb_hs_frame``, ``sb_hs_idx``,
``sb_hs_be``, ``sb_hs_data``, with ``sb_hs_valid_q``) enters the bank queue
from a register in *D* + 1.

Eviction lookup, combinational in cycle *C*: ``sb_ev_addr[33:0]`` (the
eviction candidate, from a flop) returns ``hp_ev_hot`` and
``hp_ev_frame[3:0]`` with the same meaning as ``hp_sd_hot`` and
``hp_sd_frame``. A full candidate with ``hp_ev_hot`` high moves into that
frame. A demoting frame therefore takes no move, because the store buffer
never holds a full copy of a line that is dirty in a frame.

Line move into a frame (an eviction of a full hot line, or a promotion move):
``sb_hm_reserve`` with ``sb_hm_frame`` and ``sb_hm_idx`` in cycle *C* sets the
dirty bit at the end of *C* and reserves the next place in the line's bank
queue, allowed while ``hp_hm_ready[bank]`` (from flops) is high. The data
follows later as ``sb_hm_fill`` with ``sb_hm_fill_bank[1:0]`` and
``sb_hm_fill_data[511:0]``, in reservation order.

Each bank serves its requests in order. A store to a dirty line merges in
the bank's merge register. When the register holds another line, that line is
written back, and the bytes that the store leaves out are read from the
macros. A full store or a move loads the merge register in full. The merge
register is written back when it is needed for another line, or when the
macros are idle. A demotion read of a line takes the merge register's
contents if it holds that line, and clears it.

Promotion and demotion
----------------------

``sb_pm_request`` with ``sb_pm_page[27:0]``, in the cycle after an allocation
brings the page's line count in the store buffer to ``rg_promo_count``,
requests a promotion. ``wcb_promotion`` ignores it when the page is already
promoting, or a frame holds its tag (hot or demoting), or its queue is full.
It keeps ``pm_promoting`` and ``pm_promo_page[27:0]`` high from the accepted
request until the moves are done. One promotion runs at a time.

Sequence:

#. Choose the set's invalid way, else its least recently used way that is not
   demoting. If that frame is valid, start its demotion.
#. Demotion: ``pm_dm_*`` requests go to ``wcb_hot_pages`` one dirty line at a
   time in line-index order, each after reserving a place in the east line
   queue (``pm_eg_reserve``, allowed while ``eg_demote_ready``, or while
   ``eg_line_ready`` during a flush). From the
   reservation the line counts as streamed, and a store to it is cold. Data
   reach the egress from the bank as ``hp_eg_fill`` in reservation order. The
   frame is released when every dirty line has been read out and no bank
   queue or merge register holds anything of it.
#. ``pm_pk_query`` with the page asks the packer whether any slot holds a
   line of the page (``pk_pm_hit``, the cycle after). While it does, the
   promotion asks for an early close (``pm_pk_close``) and waits.
#. The frame takes the page's tag (``pm_hp_assign``), every line clean.
#. ``pm_sb_move`` (one cycle, with ``pm_sb_frame[3:0]`` and the page on
   ``pm_promo_page``) asks the store buffer to move every full line of the
   page into the frame. ``sb_pm_move_done`` (one cycle) ends the promotion.
   Partial lines stay in the store buffer.

A flush (``rg_flush_start``) makes the store buffer evict every entry, closes
the open sector and demotes every valid frame, one after the other.
``flush_busy`` stays high until all of that has left on ``ln_``.

Hot-page unit
~~~~~~~~~~~~~

``wcb_hot_pages`` keeps the tags, valid bits, dirty bits and pseudo-LRU bits
in flops and instantiates one ``wcb_hot_bank`` for each bank
(``g_bank[b].u_bank``). A bank holds a store queue of one entry, the row of
one move that waits for its fill, the merge register with its byte mask, and
the two macros side by side (line bits 255:0 in ``u_sram_low``). It has no
read register, because the macro output holds its data until the next read.
The decision lookup compares all 16 tags and selects every frame's dirty bit
by the line index in parallel, and the set only qualifies the match. The
eviction and probe lookups compare the four tags of one set.

A demoting frame takes only stores to its dirty lines, and every other store
to the page is cold, full stores included. The lines that the scan has passed
are clean, so the rule needs no compare with ``pm_dm_pointer``. The line at
the pointer is still dirty in the cycle of its ``pm_dm_read``, so a store
decided in that cycle goes to the frame and lands in the bank ahead of the
demotion read. ``hp_ev_hot`` follows the same rule.

``hp_sd_dirty`` does not see a move reserved in the same cycle. A store
decided in the cycle in which the store buffer reserves a move of the same
line must be sent to the frame as a store to a dirty line, where it queues
behind the move.

The bank takes the claim and the row of a store request from registers in
``wcb_hot_pages`` that are loaded from the decision (``sb_hs_valid``,
``hp_sd_frame`` and the line index), so that it addresses its macros from
flops of its own. Data and byte enables come from the store buffer in
*D* + 1 as before.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``hp_sd_bank_ready``
     - high when the queue will have a place for a store claimed in this
       cycle. A waiting store counts against the place unless it is certain to
       leave within two cycles, whatever probes and demotion reads do
       meanwhile. Stores may queue behind a move that waits for its fill
   * - ``hp_hm_ready[b]``
     - high only when the queue of bank *b* is empty, no store is in flight
       into it, no move waits and the merge register holds no modified or
       incomplete line, so that the fill loads the merge register in its own
       cycle
   * - ``sb_hm_fill``
     - at least two cycles after its ``sb_hm_reserve``
   * - ``pm_dm_read``
     - only while ``hp_dm_busy`` is low, so that demotion reads, and their
       fills, stay in reservation order

A bank serves a waiting move first, then its queued store, then the store
that arrives from the request register. The macros do one access a cycle,
chosen from flops in this order: a probe read, the write of a line whose
read data has just arrived, a demotion read, a read for the merge register,
and the write-back of a modified merge register.

.. list-table::
   :header-rows: 1

   * - Request
     - Work at the bank
   * - store to the line in the merge register
     - merged when it is at the head, one per cycle, also while the read of
       that line is outstanding
   * - full store, or move with its fill
     - loads the merge register in full once the register is free (empty,
       clean, or written back in the same cycle)
   * - partial store to another line
     - loads its bytes and their mask into the free merge register, and the
       line is read from the macros, in the same cycle when the register was
       already free and the macros idle. In the cycle in which the data
       arrives, the bytes outside the mask are filled in and the merged line
       is written, and the next store may load the register in that cycle
       (two macro cycles a store)
   * - demotion read
     - waits while a queued or arriving request, or a probe between its
       lookup and its data read, holds its line, and until the merge register
       holds all of the line if it holds any. A modified copy in the merge
       register is taken without a macro access, otherwise the macros are
       read, and the merge register drops the line either way.
       ``hp_eg_fill`` follows in the next cycle
   * - no request
     - a modified merge register is written back and kept as a clean copy

.. list-table::
   :header-rows: 1

   * - Cycle
     - Probe read
   * - *P1*
     - lookup. A line that hits with no pending request (queued, arriving,
       a move waiting for its fill, or a merge register line still being
       read) is claimed for its bank.
   * - *P2*
     - ``pb_hp_read`` confirms the read, and the bank registers it.
   * - *P3*
     - the bank reads its macros at the probe row ahead of every access of
       its own, or takes the merge register when that holds the whole line
       and keeps the line there until *P4*. A demotion read in any bank waits
       in this cycle, so that one bank at a time drives the return bus.
   * - *P4*
     - ``hp_pb_data`` is the macro output or the merge register, through one
       AND-OR level in the bank and an OR over the banks

``hp_eg_fill_data`` is the same return bus, valid with the one-cycle
``hp_eg_fill``. ``hp_starved`` is a one-cycle pulse from a flop when an
access that a bank needs has been cancelled by probes in 4 cycles running.
The pseudo-LRU bits of a set are touched by the request register
(``sb_hs_valid_q``), by ``pb_hp_read`` and by assignment.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pm_hp_page[27:0]``
     - page at the head of the promotion queue, looked up for
       ``hp_pm_held`` (a frame carries its tag), ``hp_pm_victim_way[1:0]``
       (first invalid way, else the pseudo-LRU way) and
       ``hp_pm_victim_valid`` (that way is valid and must be demoted)
   * - ``hp_frame_valid[15:0]``
     - valid bit of each frame, from flops
   * - ``pm_hp_assign``, ``pm_hp_release``, ``pm_hp_frame[3:0]``
     - one cycle each. Assignment takes the tag from ``pm_promo_page`` with
       every line clean. Release clears the valid bit.
   * - ``pm_dm_active``, ``pm_dm_frame[3:0]``, ``pm_dm_pointer[6:0]``
     - demotion scan, from flops. The pointer runs from 0 to 64.
   * - ``hp_dm_dirty``, ``hp_dm_page[27:0]``
     - dirty bit of the line at the pointer, and the page of the demoting
       frame, from flops
   * - ``pm_dm_read``
     - one cycle, with ``pm_eg_reserve``. Clears the dirty bit and books the
       read of the line at the pointer.
   * - ``hp_dm_busy``
     - a demotion read has not yet been taken by its bank
   * - ``hp_dm_frame_busy``
     - a demotion read is outstanding, or a queue, waiting move, merge
       register, arriving store or return bus output still holds a line of
       ``pm_dm_frame``

Promotion controller
~~~~~~~~~~~~~~~~~~~~

``wcb_promotion`` queues up to two requests and drops a request for a page
that is promoting or already queued. A page whose tag a frame carries, hot or
demoting, is dropped when it reaches the head, so a page is never promoted
into a second frame. A flush drops the queued requests and ignores new ones
until it ends, because it evicts the store-buffer lines that counted towards
them.

.. list-table::
   :header-rows: 1

   * - Step
     - Outputs
     - Leaves when
   * - start
     - ``pm_promoting`` and ``pm_promo_page`` are set
     - at once, to the scan if the victim way is valid, else to the query
   * - scan
     - ``pm_dm_read`` and ``pm_eg_reserve`` for a dirty line at the pointer
       while ``eg_demote_ready`` is high (``eg_line_ready`` during a flush)
       and ``hp_dm_busy`` low. A clean line
       is passed in one cycle.
     - the pointer reaches 64
   * - drain
     - ``pm_hp_release`` in the cycle in which ``hp_dm_frame_busy`` is low
     - the release
   * - query
     - ``pm_pk_query`` with ``pm_pk_page`` (the promoting page). On the first
       ``pk_pm_hit`` of the promotion, ``pm_pk_close`` for one cycle.
     - ``pk_pm_hit`` is low in the cycle after a query
   * - assign, move
     - ``pm_hp_assign``, then ``pm_sb_move`` in the next cycle
     - ``sb_pm_move_done``, after which ``pm_promoting`` falls and
       ``ev_promote`` pulses

A flush raises ``flush_busy`` in the cycle after ``rg_flush_start``. Once the
running promotion has ended, the controller waits until ``sb_flush_busy`` is
low, which it first samples two cycles after ``rg_flush_start``, then gives
``pm_pk_close`` for one cycle and demotes every valid frame in frame order
with the scan and drain above. In the cycle of ``pm_pk_close`` it counts the
sectors that hold a line (``pk_draining`` and ``pk_open_used``), and every
later ``ev_sector`` counts one of them down. After the last frame it takes
``eg_line_count`` as its target. The flush ends once no sector is left to
count and ``eg_left_count`` has reached the target. Both counts stop at what
the flush sent, so later stores cannot hold it. An ``rg_flush_start`` during
a flush is kept, and after the last frame the controller starts again at the
wait for ``sb_flush_busy``, which the store buffer has raised again for every
entry valid at that write. ``pm_busy`` is high while a promotion or a
demotion runs.

Store buffer, packer and egress
-------------------------------

Eviction destinations, chosen in cycle *C*:

* Packer: ``sb_pk_reserve`` with ``sb_pk_addr[33:0]`` while ``pk_take_ready``
  (from a flop) is high. The packer gives the next slot of the open sector.
  ``sb_pk_fill`` with ``sb_pk_fill_data[511:0]`` follows in reservation order.
  ``pk_take_ready`` is never high in the cycle after a reservation, because
  every packed line costs two accesses of the remap SRAM.
* East alone: ``sb_eg_reserve`` with ``sb_eg_addr`` while ``eg_line_ready``
  is high. ``sb_eg_fill`` with ``sb_eg_fill_data`` and ``sb_eg_fill_mask``
  follows in reservation order. The mask travels with the data because both
  are read from the regfiles in the same cycle.
* Frame: the line move above.

Older copy packed: a candidate whose line is packed may leave only into the
packer, only when it is full and ``pk_take_ready`` is high. The search for
that copy is registered, so that no round trip through the slot CAM falls in
cycle *C*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Search step
   * - *C* − 1
     - ``sb_pk_search_addr`` carries, from a flop, the line of the entry that
       will be the candidate in *C*. The packer compares it with every slot
       that it holds in this cycle, the slot reserved in *C* − 2 included,
       and registers the result.
   * - *C*
     - ``pk_sb_search_hit`` is that flop, and the candidate's destination is
       chosen from it.

Only the store buffer reserves slots. The one reservation that the packer's
compare cannot see is the one made in *C* − 1 by the previous candidate,
whose slot reaches the CAM in *C*, and in *C* only the candidate itself can
reserve. That reservation is never of the searched line. Both entries were
valid and outside the leaving state when the searched one was picked in
*C* − 2, and the store buffer never holds two such entries of one line. A
newer entry of a line is allocated no earlier than the cycle after its older
copy reserved a slot, so its search comes at least three cycles after that
reservation, when the slot is in the CAM. An assertion in the store buffer
checks that a reservation never carries the searched line. The search runs in
every cycle, and its result is ignored when the store buffer has no
candidate. A slot that leaves the CAM in *C* − 1 or *C* can still show as a
hit, which only holds the candidate back. ``pk_sb_blocked_close``
closes the open sector early when the store buffer reports ``sb_pk_blocked``
(a store waits, or a flush is emptying the store buffer, and no entry may
leave other than into the packer). The flush needs it because the promotion
unit closes the open sector only after the store buffer is empty.

Egress line queue: one queue in reservation order, fed by the store buffer
and the demotion stream (the store buffer's reservation wins a cycle in which
both reserve; ``eg_line_ready`` then stands for both, with room for two).
Outside a flush the demotion stream reserves only on ``eg_demote_ready``, so
it takes the cycles that the store buffer leaves free.
Sector beats come from the packer (``pk_eg_valid``, ``pk_eg_kind``,
``pk_eg_addr``, ``pk_eg_data``, ``eg_pk_ready``). A sector starts only after
every line reserved before it was closed has left.

The remaining signals of these ports:

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Meaning
   * - ``pm_eg_addr[33:0]``
     - with ``pm_eg_reserve``
     - line address of the demoted line, sent as kind 3 with a full mask
   * - ``hp_eg_fill``, ``hp_eg_fill_data[511:0]``
     - any later cycle, from flops and macro outputs
     - data of the oldest demotion reservation not yet filled
   * - ``sb_eg_fill``, ``sb_eg_fill_data[511:0]``, ``sb_eg_fill_mask[63:0]``
     - any later cycle, from the regfile outputs
     - data of the oldest store-buffer reservation not yet filled
   * - ``pk_draining``, ``pk_open_used``
     - from state flops
     - the draining sector still has beats to send, and the open sector
       holds a line
   * - ``eg_left_count[7:0]``
     - from a flop
     - queue lines that have left on ``ln_``, modulo 256, counted one cycle
       late as for the miss requests
   * - ``ev_sector``
     - from a flop, one cycle
     - the last beat of a sector has left on ``ln_``. The store buffer
       searches its marked entries again after it, and a flush counts it

Fill data is written into the line queue without a register of its own, so
both sources must drive it from flops or macro outputs.

Store-buffer unit
~~~~~~~~~~~~~~~~~

A store is accepted into the west input register in the top, which also gives
it a 4-bit store number, and moves from there into one of the two skid slots
as soon as one is free. Its data is set to zero outside its byte enables on
the way. The oldest slot is decided, and the slot stays busy in the next cycle
while the regfiles are written from it. The decision reads a copy of the
oldest slot's address and flags in a head register, so that the CAM match
starts at a flop. The register loads from the other slot or the input
register whenever the head leaves or is empty, through a clock gate, so the
decision drives only the gate's enable. ``st_ready`` is high in
the next cycle while at most two stores (input register and slots) will wait
for a decision, which is the loop through the CAM match, and while fewer than
six stores have been accepted after the probe at *P1*. The input register
keeps the number of the last accepted store, so that count is ``in_seq`` less
``pb_seq``, taken from flops.

The loop ends at ``st_ready``, the head register's clock gate, the skid
pointers, the chosen free entry and the valid bits, and the match only gates
its last step. The merge entry's number and the chosen entry's number are
registered separately and selected in *D* + 1, and an entry allocated in the
cycle of ``rg_flush_start`` is marked for the flush from its write stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *D*
     - the head slot is matched against every entry and decided. The chosen
       free entry takes the head's tag in every cycle and becomes valid only
       on an allocation
   * - *D* + 1
     - the lanes and the mask regfile are written from the slot (bit mask of
       the enables on a merge, all ones on an allocation), ``sb_hs_*`` leaves
       its register, and the page's entries are counted for
       ``sb_pm_request``
   * - *C* − 2
     - an entry is picked (see the order below), and its tag and full bit
       are registered. Entries picked in *C* − 2 or *C* − 1 are not picked
       again
   * - *C* − 1
     - the picked line is searched in the slot CAM
   * - *C*
     - the candidate takes the registered search result and the hot tags,
       reserves its destination and leaves the store match
   * - *R* (*C* + 1 or later)
     - regfile read, in the first cycle without ``pb_sb_read``
   * - *R* + 1
     - ``sb_*_fill`` with the data straight from the regfile outputs, which
       hold until the next read, and the entry is freed. It matches probes
       until the end of this cycle

The pick order is: a move of the promoting page, the oldest eligible entry,
a marked entry due for a new search, and, while a store waits, a full line of
the promoting page that waits for the move. While eviction is wanted, every second cycle puts the
marked entries due for a search ahead of the oldest entry, and the oldest
entry ahead of a move, so that neither a burst of searches nor a move that
waits for its bank stops eviction.

.. list-table::
   :header-rows: 1

   * - Rule
     - Detail
   * - store on the candidate's line
     - a head store whose line is the candidate's holds the eviction for that
       cycle and merges, so no store is decided on a line whose move or
       eviction is reserved in the same cycle
   * - fills
     - in reservation order, one per cycle at most, two or more cycles after
       the reservation
   * - full entry
     - an entry counts as full once a full store has allocated it or merged
       into it. A line completed by partial stores leaves as a partial line
       with a full mask
   * - packed copy
     - a full line of a hot page goes to its frame whatever the slot CAM
       answers. Any other candidate that hits in the slot CAM and cannot go
       to the packer is marked and skipped. When a sector has drained
       (``ev_sector``), every marked entry is due for a new search. The marks
       are cleared when nothing else may leave and are then searched again.
       ``sb_pk_blocked`` is raised while a store waits or ``sb_flush_busy`` is
       high, some entry is marked, and every entry that is not between its
       pick and *C* is marked or a full line of the promoting page
   * - promoting page
     - a candidate of the promoting page is checked against ``pm_promo_page``
       in *C*, so it is never packed. Its full lines are eligible in age
       order and leave east alone until ``pm_sb_move``, and from then wait
       for the move. The page's entries are marked for the
       move through the probe compare, in a cycle without a probe lookup or,
       after 4 cycles, in a cycle claimed through ``sb_starved``
   * - ``sb_pb_pending``
     - a store older than the probe (by store number) in the input register
       or a slot, a store in its *D* + 1 cycle that went to a bank, or two
       entries of the line (one leaving, one newer)
   * - probe fence
     - while a probe is at *P1*, a later store to its line is not decided,
       so the probe never sees a store accepted after it. While more probes
       wait behind it (``pb_queued``), no later store is decided at all
   * - ``sb_starved``
     - one cycle, after an eviction read has waited 4 cycles behind probe
       reads, or after the promotion mark has waited 4 cycles
   * - ``sb_flush_busy``
     - high from the second cycle after ``rg_flush_start`` until every entry
       that was valid then has been filled

Packer unit
~~~~~~~~~~~

The open sector takes reservations and the other sector drains. A sector is
closed when it is full, when ``rg_fill_timeout`` cycles have passed since
its first reservation, or on ``pm_pk_close``, ``pk_pm_hit`` or
``sb_pk_blocked``. Each request is remembered while the other sector is still draining. A sector
that holds no line is never closed.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *C*
     - ``sb_pk_reserve`` takes the next slot of the open sector
   * - *C* + 1
     - the slot's header entry is written into the remap SRAM, and its address
       into the slot CAM (the search and the page query see it from this
       cycle)
   * - *F* (``sb_pk_fill``)
     - the line is loaded into the fill register. The slot answers probes
       from *F* + 1.
   * - *F* + 1 or later
     - the fill register is written into the sector SRAM, in the first cycle
       in which no probe reads that sector

``pk_take_ready`` is high only while no reservation waits for its fill or
its SRAM write, and never in the cycle after a reservation. When the search
of the cycle before has hit, it is high in the next cycle whatever the east
side. Otherwise it is high at most in every second cycle, and only while
``eg_line_slack`` is high. With a fill three cycles
after the reservation the packer takes one line in every five cycles at
most. The store buffer must keep an entry visible to probes through its
``sb_pk_fill`` cycle, and no longer.

A probe that hits at *P1* reads the newest filled slot of its line: a slot of
the open sector before one of the draining sector, and a higher slot before a
lower one. The slot found at *P1* is read at *P2* when ``pb_pk_read`` is
high, and ``pk_pb_data`` follows at *P4*. When that slot's line still waits
in the fill register, the register stands in for the SRAM.

The drain sends eight header beats. Each is assembled from eight remap reads,
one a cycle, and the entries of unfilled slots are zero. Then every filled
slot is sent in slot order: the sector SRAM and the remap SRAM are read in one
cycle, and the beat register is loaded in the next. The drain pointers move on
when a beat is loaded, and the next reads start in the cycle in which
``eg_pk_ready`` reports the beat taken. Remap writes come first at the remap
port and probe reads come first at the sector SRAMs. A line beat can leave
every fourth cycle, a header beat about every eleventh.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``pk_sb_search_hit``
     - from a flop, for the line searched in the cycle before. The compare
       takes line address bits 15:0 of every held slot and of the slot in the
       remap write register, so it may be high for a line that is not packed.
   * - ``pk_pm_hit``
     - compares page bits 11:0 in the same way, one cycle after
       ``pm_pk_query``
   * - ``eg_pk_ready``
     - from a flop, high in the cycle after the egress took the beat. The
       packer drops ``pk_eg_valid`` at the end of that cycle, and the egress
       takes no beat while ``eg_pk_ready`` is high.
   * - ``pk_starved``
     - one cycle, when a fill write or a drain read has been held by probe
       reads for four cycles
   * - ``pk_eg_close``
     - one cycle after a sector closes, from a flop
   * - ``eg_pk_left``
     - one cycle after a sector beat has left on ``ln_``, from a flop. The
       slot of a line beat leaves the CAM at the end of that cycle, and the
       sector becomes free with its last beat.
   * - ``pk_eg_urgent``
     - from a flop, high while the draining sector was closed early, or
       while ``pm_pk_close``, ``pk_pm_hit`` or ``sb_pk_blocked`` has come
       during its drain. The egress then takes its beats in turn with queued
       lines instead of after them.
   * - ``eg_line_slack``
     - from a flop, high in the cycle after the eighth cycle running in which
       the line queue was empty, and two cycles after one in which the ``ln_``
       register held a
       beat that did not leave. The held beat is read from the flops that
       count beats leaving, so ``ln_ready`` does not reach it.

Both compares are approximate on purpose. A false search hit only holds the
candidate back or lets a full line into the packer, and a false page hit only
closes the open sector early and delays the promotion until that sector has
drained. Neither can lose or reorder data.

In trial synthesis at SS with RVT cells the slot CAM takes about 0.65 ns to
answer ``pk_pb_hit``. That leaves about 0.4 ns for the wires to and from the
probe unit and for the logic behind them, so the probe lookup is the path to
watch in placement. The search is registered in the packer, so it only
needs the CAM time within the cycle.

Egress arbiter
~~~~~~~~~~~~~~

The line queue has six entries. A reservation writes the entry's address and
kind in its cycle, and the fill writes the data and mask straight from the
source. ``eg_line_ready`` is high while two entries will be free after the
current cycle. ``eg_demote_ready`` is the same flag, low after a cycle in
which ``sb_eg_reserve`` was high. A store-buffer line that is filled two
cycles after its reservation holds its entry for three cycles, or four when a
sector beat takes the ``ln_`` register first, so six entries keep one line a
cycle moving. With five entries the ``workload`` run measured 57.58 GB/s,
below its limit of 57.6.

The ``ln_`` register is loaded when it is empty or its beat leaves. It takes
the queue head once that entry is filled, and the packer's beat only when the
head is not offered, or in turn with the head while ``pk_eg_urgent`` is
high. The choice is made from flops alone, and
``ln_ready`` only selects load or hold at the register, whose clock gate
opens on an offer alone, and moves the queue head.
In unit synthesis the late input reaches 23 register and clock-gate inputs,
and none in the packer, because ``eg_pk_ready`` comes from a flop. At ``pk_eg_close`` the egress counts the lines in the queue,
reserved ones included, and the sector's first beat waits until that many
have been loaded into the ``ln_`` register. The register holds one beat, so
they leave before it.

Miss requests are held in a queue of 16. On entry a request's wait is its
``pb_eg_count`` less the queue lines that have left, or zero if that is
negative, and each queue line that leaves counts it down. Lines that leave
are counted one cycle late, which keeps ``ln_ready`` off the sixteen counters
and can only delay a request. The head goes to the ``mq_`` register when its
wait is zero. A request that finds the queue empty and nothing to wait for
goes to the ``mq_`` register at once, so a miss request presented at *P5* is
offered in *P6*. As for ``ln_``, ``mq_ready`` only enables the load and moves
the queue pointers (16 inputs in unit synthesis). ``eg_miss_ready`` is high while at least eight entries are
free.

Probes
------

At *P1* the probe unit presents ``pb_addr[33:0]`` to every holder. Each
answers in the same cycle:

.. list-table::
   :header-rows: 1

   * - Holder
     - Answer at *P1*
   * - store buffer
     - ``sb_pb_hit``, ``sb_pb_entry``; ``sb_pb_pending`` when a store to the
       line is in the skid or in the decision register
   * - hot pages
     - ``hp_pb_dirty`` (valid in a frame, not yet streamed, in the macros
       or in a merge register); ``hp_pb_pending`` when a request for the
       line is in a bank queue or its input register, or the line is still
       being read into a merge register
   * - packer
     - ``pk_pb_hit`` (the newest slot that holds the line, whose data has
       been written)

A store-buffer entry stays visible to probes until its data has been written
into its destination, and the destination becomes visible in that same
cycle, so that a probe sees exactly one of them. A pending answer makes the
probe wait at *P1*, and later probes with it, until the pending stores that
were there at the first lookup have landed.

Probe reads have priority at the SRAM ports (``pb_hp_read`` and
``pb_pk_read`` at *P2*, ``pb_sb_read`` at *P3*). Read data reaches the probe
unit at *P4*. The store buffer's regfiles stand next to the probe pipeline, so
their outputs, which hold until the next read, serve as its read data register. The probe unit merges the store buffer's
bytes over the packer's, registers the return near the west edge and drives
``pr_*`` in *P1* + 6, which is 7 cycles after acceptance. A background read
that has waited 4 cycles for a port that probes hold raises ``*_starved``,
and the probe unit drops ``pq_ready`` for one cycle.

Probe signals after *P1*:

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Meaning
   * - ``pb_valid``
     - *P1*
     - a probe is presented on ``pb_addr`` (it may be a repeated lookup of a
       waiting probe)
   * - ``pb_sb_read``, ``pb_sb_entry[5:0]``
     - *P3*, from flops
     - read of the store-buffer entry that hit at *P1*
   * - ``pb_hp_read``, ``pb_pk_read``
     - *P2*, from flops
     - read of the hot-page line or packer slot that hit at *P1*, which each
       holder keeps from its own *P1* lookup
   * - ``sb_pb_data[511:0]``, ``sb_pb_mask[63:0]``
     - *P4*, from the regfile outputs
     - store-buffer line, zero outside its mask
   * - ``hp_pb_data[511:0]``, ``pk_pb_data[511:0]``
     - *P4*, from flops and macro outputs
     - full line from the bank (or its merge register) or from the slot

Miss requests go to the egress as ``pb_eg_miss`` with ``pb_eg_addr[33:0]``,
``pb_eg_tag[7:0]`` and ``pb_eg_count[7:0]`` in *P5*. ``pb_eg_count`` is the
snapshot of ``eg_line_count[7:0]`` (line reservations so far, modulo 256)
taken at *P1*. The egress releases the requests in order, each once its
count of lines that have left on ``ln_`` reaches the snapshot.
``eg_line_count`` is a flop, so a reservation made in *P1* itself is not in
the snapshot. Its data is then still visible in the store buffer or the frame.
``eg_miss_ready`` (from a flop) is high while the miss queue has room for
every probe that may still be in flight, and the probe unit holds
``pq_ready`` low while it is low.

Probe unit
~~~~~~~~~~

A probe is accepted into the west input register in the top together with
the store number of the last store accepted in or before its cycle. The head
of the probe queue (the input register, or the older of two skid slots
behind it) is the probe at *P1*. It advances unless a holder answers pending,
a holder raises ``*_starved`` or ``eg_miss_ready`` is low, and ``pq_ready``
is high in the next cycle while at most two probes will be waiting and none
of those three holds.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *P1*
     - lookup in every holder. A dirty hot line is the only copy, so it wins
       over a store-buffer or packer hit
   * - *P2*
     - ``pb_hp_read`` and ``pb_pk_read`` from flops
   * - *P3*
     - ``pb_sb_read`` from flops
   * - *P4*
     - holder data arrive after their flight and are merged (store-buffer
       bytes over packed bytes) into the first return register
   * - *P5*
     - ``pb_eg_miss`` when the mask is not full, second return register
   * - *P6*
     - third return register
   * - *P1* + 6
     - ``pr_*`` from the output register next to the west pins
