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

Configuration into the core
---------------------------

``wcb_regs`` delivers, in ``clk``, from flops: ``rg_enable``,
``rg_promo_count[6:0]``, ``rg_watermark[6:0]``, ``rg_fill_timeout[15:0]``,
and a one-cycle ``rg_flush_start``. The core returns ``flush_busy``,
``sb_occupancy[6:0]``, ``hp_valid_frames[4:0]``, ``pm_busy`` and one-cycle
event pulses ``ev_store``, ``ev_probe``, ``ev_hit``, ``ev_promote``,
``ev_sector``, which ``wcb_regs`` counts in ``clk`` and sends across as a
snapshot.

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
       is in normal state, or it is demoting and this line has not been
       passed by the demotion scan
   * - ``hp_sd_dirty``
     - the line is valid (dirty) in that frame
   * - ``hp_sd_frame[3:0]``
     - the frame
   * - ``hp_sd_bank_ready``
     - the line's bank queue can take a store request this cycle (from
       flops, counting requests still in flight into it)

The store goes to the frame when it misses the store buffer, ``hp_sd_hot`` is
high, and the line is dirty or the store is full. It then waits while
``hp_sd_bank_ready`` is low.

Store request into a bank: ``sb_hs_valid`` in cycle *D* sets the line's dirty
bit at the end of *D*. The request itself (``sb_hs_frame``, ``sb_hs_idx``,
``sb_hs_be``, ``sb_hs_data``, with ``sb_hs_valid_q``) enters the bank queue
from a register in *D* + 1.

Eviction lookup, combinational in cycle *C*: ``sb_ev_addr[33:0]`` (the
eviction candidate, from a flop) returns ``hp_ev_hot`` and
``hp_ev_frame[3:0]`` with the same meaning as ``hp_sd_hot`` and
``hp_sd_frame``. A full candidate with ``hp_ev_hot`` high moves into that
frame. A line that the demotion scan passes in cycle *C* counts as passed.

Line move into a frame (an eviction of a full hot line, or a promotion move):
``sb_hm_reserve`` with ``sb_hm_frame`` and ``sb_hm_idx`` in cycle *C* sets the
dirty bit at the end of *C* and reserves the next place in the line's bank
queue, allowed while ``hp_hm_ready[bank]`` (from flops) is high. The data
follows later as ``sb_hm_fill`` with ``sb_hm_fill_bank[1:0]`` and
``sb_hm_fill_data[511:0]``, in reservation order.

Bank queues serve their requests in order. A store to a dirty line merges in
the bank's merge register (read into it first if it holds another line, after
writing that one back). A full store or a move writes the line into the
merge register in full. The merge register is written back when it is needed
for another line, or when the bank has no request and no probe. A demotion
read of a line takes the merge register's contents if it holds that line, and
clears it.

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
   queue (``pm_eg_reserve``, allowed while ``eg_line_ready``). From the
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

Store buffer, packer and egress
-------------------------------

Eviction destinations, chosen in cycle *C*:

* Packer: ``sb_pk_reserve`` with ``sb_pk_addr[33:0]`` while ``pk_take_ready``
  (from a flop) is high. The packer gives the next slot of the open sector.
  ``sb_pk_fill`` with ``sb_pk_fill_data[511:0]`` follows in reservation order.
  ``pk_take_ready`` is never high in two cycles running, because every
  packed line costs two accesses of the remap SRAM.
* East alone: ``sb_eg_reserve`` with ``sb_eg_addr`` while ``eg_line_ready``
  is high. ``sb_eg_fill`` with ``sb_eg_fill_data`` and ``sb_eg_fill_mask``
  follows in reservation order. The mask travels with the data because both
  are read from the regfiles in the same cycle.
* Frame: the line move above.

Per-entry "older copy packed": ``sb_pk_search_addr`` (the eviction
candidate's line) is looked up in the slot CAM, ``pk_sb_search_hit`` in the
same cycle. A candidate whose line is packed may leave only into the packer,
only when it is full and ``pk_take_ready`` is high. ``pk_sb_blocked_close``
closes the open sector early when the store buffer reports ``sb_pk_blocked``
(a store waits and no entry may leave other than into the packer).

Egress line queue: one queue in reservation order, fed by the store buffer
and the demotion stream (the store buffer's reservation wins a cycle in which
both reserve; ``eg_line_ready`` then stands for both, with room for two).
Sector beats come from the packer (``pk_eg_valid``, ``pk_eg_kind``,
``pk_eg_addr``, ``pk_eg_data``, ``eg_pk_ready``). A sector starts only after
every line reserved before it was closed has left.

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
     - ``hp_pb_dirty`` (valid in a frame, not yet streamed), ``hp_pb_merge``
       (in a bank's merge register); ``hp_pb_pending`` when a request for the
       line is in a bank queue or its input register
   * - packer
     - ``pk_pb_hit`` (the newest slot that holds the line, whose data has
       been written)

A store-buffer entry stays visible to probes until its data has been written
into its destination, and the destination becomes visible in that same
cycle, so that a probe sees exactly one of them. A pending answer makes the
probe wait at *P1*, and later probes with it, until the pending stores that
were there at the first lookup have landed.

Reads at *P2* have priority at the SRAM ports (``pb_sb_read``,
``pb_hp_read``, ``pb_pk_read``). Read data is registered by each holder and
reaches the probe unit at *P4*. The probe unit merges the store buffer's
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
     - *P2*, from flops
     - read of the store-buffer entry that hit at *P1*
   * - ``pb_hp_read``, ``pb_pk_read``
     - *P2*, from flops
     - read of the hot-page line or packer slot that hit at *P1*
   * - ``pb_read_addr[33:0]``
     - *P2*, from flops
     - the line address of that probe, for holders that do not keep their own
       *P1* result
   * - ``sb_pb_data[511:0]``, ``sb_pb_mask[63:0]``
     - *P4*, from flops
     - store-buffer line, zero outside its mask
   * - ``hp_pb_data[511:0]``, ``pk_pb_data[511:0]``
     - *P4*, from flops
     - full line from the bank (or its merge register) or from the slot

Miss requests go to the egress as ``pb_eg_miss`` with ``pb_eg_addr[33:0]``,
``pb_eg_tag[7:0]`` and ``pb_eg_count[7:0]`` in *P5*. ``pb_eg_count`` is the
snapshot of ``eg_line_count[7:0]`` (line reservations so far, modulo 256)
taken at *P1*. The egress releases the requests in order, each once its
count of lines that have left on ``ln_`` reaches the snapshot.
