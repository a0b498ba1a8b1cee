Protocol models
===============

The ordering rules of the store buffer, hot pages, packer and egress are
checked in two Murphi models in ``model/murphi``, run by Rumur before the RTL of
those units is relied on. The message model, ``wcb_messages.m``, takes one
protocol step per rule. The pipeline model, ``wcb_store_pipeline.m``, takes one
clock cycle per rule and holds the registers of the store decision loop, the
eviction stages, the bank queue and the probe pipeline.

Both models check the same properties:

* ownership: a line is held by at most one searched holder (an SB entry still
  in the match, a dirty frame line, the packer), except for an SB line over an
  older packed copy;
* data: every byte that a probe returns is the newest stored, every byte that
  a miss request leaves to the back end is at least that new when the request
  leaves, the back end image never goes back to an older value, and once the
  block is empty the image equals the newest stores;
* order: a miss request leaves only after every east beat that was queued, or
  had its place reserved, before the probe's lookup;
* deadlock: no state is stuck, and from every state a state is reachable in
  which no store waits and no probe or miss request is outstanding.

Data is abstract. A line has two bytes. A full store writes both and a
partial store writes byte 0. Each store carries the next version number of its
line, and the value encodes the line as well, so data of another line is
caught.

Running
-------

``make model`` (from ``model/murphi/model.mk``) generates, compiles with
``-O2 -mcx16`` and runs both models with 4 threads, and fails if either finds
an error. ``make model-counterexamples`` turns off each protocol rule below in
turn and fails unless the model then finds an error. Outputs go to
``build/model``. Neither target runs in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Rules fired
     - Wall time
   * - ``wcb_messages``
     - 2 lines in 2 pages, 1 frame, 2 SB entries, 2 sectors of 1 slot, east
       queue of 2, 2 stores per line
     - 1,750,725
     - 7,434,322
     - 32 s
   * - ``wcb_store_pipeline``
     - 2 lines (one hot, one cold), skid of 2, 2 SB entries, bank queue of 1,
       2 sectors of 1 slot, east queue of 2, 2 stores per line
     - 348,714
     - 2,772,684
     - 41 s

The figures are from ``make model`` on the 15-core build machine with
``MODEL_THREADS`` = 4 and Rumur 2025.02.02. With 3 stores per line the message
model passed 75 million states in 9 minutes without finishing, so it was cut
to 2 stores per line.

Message model
-------------

Each line is the only line of its page, and both pages fall in the one set of
the single frame. A store is accepted into the skid and then decided by the
rule of the store path. A promotion is decided when a store allocates an
entry for a page that is neither hot nor promoting, at any allocation, which
covers every promotion count. Evictions may start at any time, which covers
every watermark, and take the oldest eligible entry. A full cold line goes to
the packer or, by a free choice, east alone. Sectors close at any time once
they hold a line, which covers both the fill timeout and the early close of a
promotion. The frame may be flushed whenever no promotion is in progress.

The model leaves out the header beats and remap SRAM, the probe latency, the
register block and the flush of the SB. At most one eviction is between
choice and delivery, one probe is outstanding, and the miss-request queue
holds one request. Promotions run one at a time.

Pipeline model
--------------

Line 0 belongs to the page in the hot frame and line 1 to a cold page, so
promotion and demotion are left to the message model. Each cycle takes a
store (none, full or partial to either line), a probe, ``ln_ready`` (also used
as ``mq_ready``), a request to evict (the watermark), a sector close and a
demotion read of the frame's line as free inputs. The cycle runs in this
order, each stage reading the registers that the previous cycle left:

1. miss release and the east port;
2. probe read and return, then the lookup of the probe accepted in the
   previous cycle;
3. eviction delivery, then the eviction's regfile read, which yields to a
   probe read;
4. the bank (merge of the queue head, demotion read, write-back of the merge
   register), which yields the SRAM to a probe read;
5. sector close and drain;
6. the regfile write of the previous decision;
7. eviction choice, which marks the entry and sets the dirty bit for the
   frame;
8. the store decision from the skid head, using the free entry chosen in the
   previous cycle;
9. acceptance of a store and of a probe, then ``st_ready`` and the next free
   entry.

A probe is accepted only while no other probe or miss request is
outstanding. The model does not hold the return to 7 cycles and leaves out
the lowering of ``pq_ready`` for starved background operations. The wait of
a probe is counted in cycles with ``ln_ready`` high and must stay below
``WAIT_LIMIT`` = 7, the smallest bound that the fixed protocol meets at these
sizes.

Rules the specification must state
----------------------------------

The models run with the following rules. Each one that has a switch in the
model was needed to remove a counterexample.

.. list-table::
   :header-rows: 1

   * - Rule
     - Switch
   * - The entry chosen for eviction drops out of the store match in the
       cycle in which it is chosen.
     - ``DROP_AT_CHOICE``
   * - An eviction takes its place in its destination's order in the cycle in
       which it is chosen: a bank queue entry for the frame, a slot (written
       into the slot CAM) for the packer, an east queue entry for a single
       line. The place is filled when the regfile read returns. An unfilled
       bank queue entry or east queue head waits for its data. An entry whose
       place is not free is not chosen. Miss requests count reserved east
       entries as older beats.
     - ``EVICTION_PLACE_AT_CHOICE`` (both models)
   * - A probe waits at its lookup while its line has an eviction between
       choice and delivery. This counts as contention.
     - ``PROBE_WAITS_FOR_EVICTION``
   * - A probe waits only for the stores to its line that were accepted
       before it or in the same cycle, which are marked at its acceptance.
     - ``PROBE_WAITS_FOR_OLDER_ONLY``
   * - A demotion read is a bank operation taken in the order of the bank
       queue. It reads the merge register when the register holds the line,
       and empties the register. The frame is released only when the bank
       queue and the merge register hold nothing of it.
     - ``DEMOTION_IN_BANK_ORDER``
   * - A demotion read of a line waits while a probe of that line is between
       its lookup and its data read.
     - ``DEMOTION_WAITS_FOR_PROBE``
   * - A demoting frame takes only stores to its lines that are dirty and not
       yet streamed. Every other store to the demoting page, full ones
       included, is handled as a store to a cold page.
     - ``DEMOTING_FRAME_TAKES_DIRTY_ONLY``
   * - A probe of a line that is packed in several slots returns the newest
       slot: the later sector in fill order, and the higher slot within a
       sector.
     - ``PROBE_NEWEST_SLOT``
   * - Promotions run one at a time. A page that reaches the promotion count
       while another promotion is in progress is promoted at a later
       allocation. A frame is taken only after its demotion has ended, so a
       page whose old frame is still demoting cannot be promoted again into
       another frame.
     - none
   * - The promotion takes the frame only when the packer holds no line of the
       page, reserved slots included.
     - none
   * - An SB line, full or partial, may stand over an older packed copy of
       its line, because a store whose older copy is packed allocates a new
       entry. It may leave only into a later slot of the packer.
     - none

A store that waits while every SB entry is barred from eviction (partial
lines over packed copies, full lines of a promoting page) was checked for
deadlock, and none was found, because the sector drain and the promotion always free an
entry. The stall can still last a whole ``FILL_TIMEOUT``. The specification
should therefore close the open sector at once when a store waits for an entry
and no entry is eligible. The models close sectors at any time, so they
neither confirm nor refute that rule.

With one frame, a page cannot be promoted again while its old frame demotes.
The two-frame case (a second way of the set taken while the first still
streams the page's dirty lines) is not modelled, and rests on the
one-at-a-time rule above.

Counterexamples
---------------

Each trace below is the one that ``make model-counterexamples`` prints in
``build/model/counterexamples`` with the named switch off. Each becomes a
directed bench run.

.. list-table::
   :header-rows: 1

   * - Switch off
     - Trace
     - Bench run
   * - ``DEMOTION_IN_BANK_ORDER``
     - A partial store to line A0 allocates and promotes page A. A full store
       to A0 follows. The frame is taken with the partial line left in the SB,
       the full store merges there, and the entry is evicted to the frame. A
       flush then reads the frame line from the SRAM before the bank queue has
       written it, and a kind 3 beat carries bytes that were never stored.
     - Promote a page, store a partial and then a full line to one of its
       lines, and start a flush within two cycles of the eviction to the frame.
       Also store a partial line to a dirty hot line and promote a second page
       of the set in the next cycle. The kind 3 beat must carry every stored
       byte, and probes of the new page must return its own data.
   * - ``EVICTION_PLACE_AT_CHOICE`` (message)
     - A partial store to line 0 allocates an entry, which is chosen for
       eviction east. A probe of line 0 misses, and its miss request leaves
       before the line reaches the east queue, so the back end answers from
       older data.
     - With the watermark at 0 and ``ln_ready`` low, store a partial line and
       probe it in the cycles after its eviction is chosen. The miss request
       must leave after the kind 0 beat of that line.
   * - ``EVICTION_PLACE_AT_CHOICE`` (pipeline)
     - A partial and then a full store to the hot line merge in the SB. The
       entry is chosen for the frame and the dirty bit is set. A demotion read
       in the next cycle finds the bank queue empty and sends the SRAM's
       unwritten contents east. A run with only the bank queue entry reserved
       showed a partial line of a hot page, evicted east alone, leaving after
       the demoted copy of a newer full store to it.
     - Store a partial and a full line to a clean hot line, let it be evicted
       to the frame and flush in the next cycle. Repeat with a partial line
       evicted east alone, a full store to the same line in the next cycle and
       a flush. The back end image must never go back.
   * - ``PROBE_NEWEST_SLOT``
     - Two full stores to line 1 are evicted into the packer, one in each
       sector. A probe takes the older slot.
     - With ``FILL_TIMEOUT`` = 0, the watermark at 0 and ``ln_ready`` low, pack
       two full stores to one line into both sectors and probe the line. The
       probe must return the second store.
   * - ``DEMOTING_FRAME_TAKES_DIRTY_ONLY``
     - Page 0 is promoted with a partial SB line, which becomes full by a
       merge. A flush starts, the SB line is evicted into the packer, and a
       third, full store to the line goes into the demoting frame. The frame
       and the packer then both hold the line, and the packed copy would
       drain after the newer demoted copy.
     - Promote a page with a partial line, make it full in the SB, flush, let
       the entry be packed, then store a full line to it. The line must be
       allocated in the SB and the back end image must never go back.
   * - ``DROP_AT_CHOICE``
     - The entry of line 0 stays in the match between choice and read, while
       the dirty bit of its frame line is already set, so the line has two
       holders. A store decided in that window would merge into data already
       read.
     - Store to the oldest line at the watermark in the cycle in which its
       eviction is chosen, and in the next cycle. No byte may be lost.
   * - ``PROBE_WAITS_FOR_EVICTION``
     - A full store to line 1 is chosen for the packer. A probe looks up in
       the next cycle, finds neither the SB entry nor a filled slot, and does
       not return the newest data.
     - With the watermark at 0, store a full cold line and probe it in each
       of the three cycles after its eviction is chosen. Each probe must
       return the stored line.
   * - ``PROBE_WAITS_FOR_OLDER_ONLY``
     - A probe of line 1 waits for a store accepted with it, and a store to
       line 1 accepted later extends the wait past the bound.
     - Probe a line while a store to it is in the skid, then store to that
       line every cycle. The probe must return once the older store has
       landed, however long the stream of stores.
   * - ``DEMOTION_WAITS_FOR_PROBE``
     - A full store to the hot line lands in the merge register. A probe
       looks up the dirty line, and a demotion read in the same cycle empties
       the register. The probe then reads the SRAM, which was never written.
     - Store a full line to a hot page, probe it, and flush in the cycle of
       the probe's lookup. The probe must return the store's data.
