Arnstadt-WCB verification
=========================

Testbench
---------

The testbench ``wcb_tb`` (``tb/wcb_tb.sv``) instantiates ``wcb`` once as
``dut`` with its default parameters and drives every port. It is written from
the Arnstadt-WCB interface document and the specification, not from the RTL,
and it reads nothing inside the design. Its reference model is the package
``wcb_ref`` (``model/wcb_ref.sv``). Each run is selected by ``+test=NAME``,
or by a list of names separated by commas that run one after the other in
one simulation, each with its own watchdog, and the sign-off command adds
``+period_ns`` for ``clk``. ``hclk`` runs at 4.0 ns and starts 0.37 ns after
time zero, so its edges drift against those of ``clk``. ``scan_en`` and
``scan_in`` are held at 0.

Both resets are low from time zero. After 48 ``clk`` cycles ``rst_n`` is
released *N* mod 12 − 2 ``clk`` cycles before ``hresetn`` for ``+seed=N``
(after it when the number is negative), so the twelve runs release them from
2 cycles after to 9 before, and the registers are read from the first
``hclk`` edge after ``hresetn`` rises. Each test ends with the checks at the
end of a test. A test that follows another in the same run starts from both
resets, asserted together for 8 ``hclk`` cycles and released with ``hresetn``
3 ``clk`` cycles ahead, so that it finds every register and counter at its
reset value, and it waits 32 ``hclk`` cycles before it starts.

Stimulus comes from a seeded xorshift generator in the package (``+seed=N``,
1 by default), so every simulator draws the same stores and probes. Each test
of a run draws from the seed anew, so it gets the same stimulus as it would
in a run of its own. Stores and probes are offered from queues, and an offer
is held until it is accepted. The back end's ``ln_ready`` and ``mq_ready`` are either always high,
random in every cycle, held low, low for stretches of 50 to 300 cycles with
short ready gaps, or high for 30 cycles in every 40. ``ln_ready`` can also be
held high for a given number of beats. The AHB-Lite manager issues one transfer at a time and drives and
samples at the falling edge of ``hclk``. The bench's HREADY follows
HREADYOUT in the subordinate's data phase, as the interconnect's HREADY
multiplexer does. A second subordinate, with its own address range, can hold
HREADY low in its data phase, and HREADY is high otherwise.

Reference model
---------------

The model keeps two images of every line that was stored, the host's and the
back end's, and records for each byte the number of the store that last wrote
it. It also keeps every store to a line. Store data is made so that successive
stores to one line differ in every byte, so a byte value on the east port
names the store that wrote it.

* A store is applied to the host image at the edge where it is accepted.
  A store and a probe accepted at the same edge are applied in that order.
* A probe takes a copy of the host image of its line when it is accepted.
* A beat of kind 0, 2 or 3 updates the back end's image as it leaves.
* A core reset ends with the host image set to the back end's image, since
  every buffered byte is dropped. Stores from before the reset may then no
  longer appear on the east port.

Checks
------

Any mismatch is printed with its cycle and counted, and the run then ends with
``BENCH FAIL``. A run that passes ends with ``BENCH PASS``. The store-rate
figures are printed, and the bench judges only the six rates of
``cold_stream``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Rule checked
   * - ``pr_``
     - Exactly one return for each accepted probe, in order, with its tag. A
       byte under ``pr_mask`` equals the probe's copy, or was written by a
       store accepted after the probe, as a waiting probe may return. Bytes
       outside the mask are zero. ``pr_mask`` is zero when
       ``pr_hit`` is low, and not zero when it is high. A return comes 7 or
       more cycles after acceptance, and exactly 7 for an uncontended probe.
       A probe that a directed case gives a return limit must return within
       it.
   * - ``mq_``
     - A miss request is sent for exactly the returns whose ``pr_mask`` is not
       all ones, in probe order, with the probe's address and tag. When it
       leaves, the back end already holds each byte outside that ``pr_mask``
       at least as new as the probe's copy. The back end's image is taken
       before the beat of the same cycle is applied, so the request must leave
       after the beats that it depends on. The outputs hold while
       ``mq_ready`` is low. An uncontended request is offered within 8 cycles
       of the probe's acceptance.
   * - ``ln_``
     - Every byte under ``ln_mask`` was written by a store to that line that
       is not older than what the back end already holds. The outputs hold
       while ``ln_ready`` is low. Kinds 1, 2 and 3 carry a full mask. Header
       beats are numbered 0 to 7 with bits 62:34 of every entry at zero, and
       the filled entries name the following sector line beats in slot order.
       No header beat starts while line beats of the last sector are due.
   * - ``st_``, ``pq_``
     - Both readies are low at every ``clk`` edge while ``rst_n`` is low and
       for two edges after it rises. Neither accepts with ``CTRL.enable``
       clear.
   * - resets
     - ``ln_valid``, ``mq_valid`` and ``pr_valid`` are low from the fourth
       ``clk`` edge after ``rst_n`` falls until two edges after it rises.
       After reset, no valid or ready output and no valid payload is unknown.
       After both resets, in 20 reads from the first ``hclk`` edge after
       ``hresetn`` rises, with nothing stored since the core reset,
       ``STATUS`` and every counter read 0 and ``CTRL`` reads 0x1. This is
       checked at power-up in every run and in ``first_status``.
   * - ``ahb_``
     - Reset values, field widths, reserved bits, read-only registers,
       zero wait states, and the two-cycle ERROR response for every size but
       2 and for unmapped or unaligned addresses, with no effect. HREADYOUT
       stays high while another subordinate holds HREADY low, and a transfer
       addressed in those cycles takes effect once, at its own register.
   * - ``CTRL.flush``
     - In ``flush_twice``, ``flush_under_traffic`` and ``flush_last_cycle``
       the bench notes, at the flush write, every byte that the back end does
       not yet hold. The bit may read 0 only once the back end holds each of
       them or a newer store of it.
   * - end of test
     - ``CTRL.flush`` is set and read until it clears, the east port is left
       quiet for 200 cycles, and the back end's image must then equal the host
       image for every byte ever stored. ``STATUS`` must read 0. In tests
       without a reset of their own, ``STORE_COUNT``, ``PROBE_COUNT``,
       ``HIT_COUNT`` and ``SECTOR_COUNT`` must equal the counts seen at the
       ports since the last core reset.

A probe counts as uncontended when no store was accepted and no east beat was
offered in the 32 cycles before it, ``pq_ready`` stayed high for 8 cycles,
every earlier probe still outstanding was itself uncontended, and the core has
been out of reset for 64 cycles. Its miss request counts as uncontended when,
in addition, ``ln_valid`` stayed low and ``mq_ready`` high from acceptance
until the request was offered. Every run with uncontended probes prints
``FIGURE probe_cycles`` once, with the largest return or request latency
among them.

Runs
----

Every run starts with the workload, at one of the seeds 7 to 18, so that
``store_gbps`` is measured twelve times, and the other tests follow it. The
sign-off command takes ``bench_store_gbps`` from the first run, and power
takes its activity from ``test=workload,registers,seed=16``, whose test after
the workload is the shortest.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Tests after the workload
   * - ``test=workload,cold_stream,random,seed=7``
     - ``cold_stream``, ``random``
   * - ``test=workload,probes,seed=8``
     - ``probes``
   * - ``test=workload,partial_bank,fill_timeout,seed=9``
     - ``partial_bank``, ``fill_timeout``
   * - ``test=workload,packed_repeat,barred_flush,barred_sweep,seed=10``
     - ``packed_repeat``, ``barred_flush``, ``barred_sweep``
   * - ``test=workload,promote_backpressure,false_hit_flush,false_hit_sweep,seed=11``
     - ``promote_backpressure``, ``false_hit_flush``, ``false_hit_sweep``
   * - ``test=workload,watermark,seed=12``
     - ``watermark``
   * - ``test=workload,probe_storm,probe_wait_stores,probe_wait_traffic,seed=13``
     - ``probe_storm``, ``probe_wait_stores``, ``probe_wait_traffic``
   * - ``test=workload,core_reset,seed=14``
     - ``core_reset``
   * - ``test=workload,fabric_reset,seed=15``
     - ``fabric_reset``
   * - ``test=workload,registers,seed=16``
     - ``registers``
   * - ``test=workload,flush_twice,flush_under_traffic,flush_last_cycle,seed=17``
     - ``flush_twice``, ``flush_under_traffic``, ``flush_last_cycle``
   * - ``test=workload,first_status,seed=18``
     - ``first_status``

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Test
     - Covers
     - Prints
   * - ``workload``
     - Eight hot pages are promoted first. A store is then offered in every
       cycle, of which 30% merge into lines stored shortly before, 25% are
       full lines of hot pages and 45% are new cold lines (60% full). A probe
       goes out every 64 cycles. The east ports stay ready.
     - ``store_gbps``
   * - ``cold_stream``
     - 3,600 stores, each a new line of a new cold page (75% full), so that
       nothing is absorbed. After a flush, with every register still at its
       reset value, a full store is offered in every cycle to each line of a
       new page in index order, one page after another. Pages are promoted
       along the stream, and once all 16 frames are valid, each promotion
       demotes a page east while the stores go on. The same stream then runs
       three more times on new pages, each after a flush, with one store in 2,
       in 4 and in 32 sent again as a full store to the line of the store
       before it, which the block still holds. Then, with ``PROMO_COUNT`` at 0,
       ``FILL_TIMEOUT`` at 0xFFFF and the watermark at 1, a lone full cold line
       is packed into sector 1. The sectors alternate and start empty, so when
       ``SECTOR_COUNT`` is even after a flush, a line is first packed into
       sector 0 and flushed. With the watermark back at 32, a full store is
       offered in every cycle for 20,000 cycles, each to the next line index of
       the next new cold page, while sector 1 stays open with the packed line.
       A line equal to the packed one in bits 15:0 takes the next index
       instead, so that no line of the stream follows the packed copy into the
       packer. No line may be lost, and every part must be taken at 57.6 GB/s
       or more.
     - ``cold_gbps``
   * - ``probes``
     - Uncontended probes of a full and a partial store-buffer line, a line
       never stored, a packed line, a line packed twice, a partial line over a
       packed one, dirty lines of a hot frame in every bank, a line in a bank
       merge register, a clean line of a hot page, and a burst over all of
       them. Two probes meet a store to their line. Then, with the watermark
       at 0, three probes of a full cold line in the cycles around its
       eviction, and a probe of a partial line whose eviction east is held
       by ``ln_ready``. With ``FILL_TIMEOUT`` at 0 and the east port held,
       two full stores to one line 0 to 7 cycles apart and a probe of it.
       Then a probe of a line whose store is still in the skid, followed by
       200 stores to that line, one in every cycle. Last, four dirty pages
       fill set 0 and a fifth is promoted with the east port held, so that
       store-buffer evictions under a watermark of 0 and the demotion stream
       reserve east entries together. In each of 12 tries ``ln_ready`` is
       raised for 1 to 12 cycles and held low again, a line never stored is
       probed, and ``ln_ready`` then rises for one cycle at a time until the
       miss request leaves.
     - ``probe_cycles``, lines outstanding ahead of a miss request
   * - ``partial_bank``
     - Two pages are made hot and fully dirty. Then 400 partial stores each go
       to one line, to lines 0, 4, 8 and onward of both pages, and to the
       sixteen lines of bank 0. After a flush, four pages are promoted into
       every set, each with 32 full lines in the store buffer: those whose
       index bit 2 is 0 in ways 0 and 1, and those whose bit 2 is 1 in ways 2
       and 3. Full, partial and merged stores go to the other half, full and
       partial stores go to cold pages whose tag differs from a hot one only
       in line address bit 22, and every line of every hot page is probed.
     - rates
   * - ``packed_repeat``
     - Six rounds of full and partial stores to eight lines that are packed,
       with the watermark at 1 and east stalls in every other round, then
       probes. Then twice ``SB_ENTRIES`` lines are packed and a partial store
       to each waits on its packed copy while the east port is held. Last,
       after a flush and with ``FILL_TIMEOUT`` at 0xFFFF, 100 full cold
       lines are stored with the east port held, which stays held for
       66,000 more cycles while one sector is full and the other fills.
     - ``probe_cycles``
   * - ``fill_timeout``
     - Runs after ``partial_bank``. With ``PROMO_COUNT`` at 0, ``FILL_TIMEOUT``
       at 300 and the watermark at 1, a lone full cold line is stored, and a
       new one is tried until one stays in the open sector. It must reach the
       back end 300 to 700 cycles after its store, the time-out and a
       sector's drain.
     -
   * - ``barred_flush``
     - Runs after ``packed_repeat`` in its simulation. With the watermark at
       1 and ``FILL_TIMEOUT`` at 20,000, full stores to ten lines of ten cold
       pages are packed into the open sector. A line that leaves east alone
       instead is replaced by a new one. With the watermark at 127, a partial
       store (``st_be`` 0xF) to each line takes an entry behind its packed
       copy, and ``CTRL.flush`` is written.
     -
   * - ``barred_sweep``
     - Runs after ``barred_flush``. The same steps with 1, 2, 3, 5, 9, 17
       and ``SB_ENTRIES`` − 5 lines, each followed by a flush. Then
       ``SB_ENTRIES`` lines are packed and barred in the same way, so that
       every entry is barred, and four partial stores to new cold lines
       follow. Two of them wait in the skid, and ``st_ready`` falls for the
       others.
     -
   * - ``promote_backpressure``
     - Four dirty pages fill set 1, and a fifth is promoted while the east
       port stalls for long stretches. Stores continue to the promoting page,
       partial stores go to lines of the demoting page not yet seen east, and
       full stores to its lines already demoted, so that it reaches the
       promotion count again. The flush cases below follow, each on a newly
       promoted page.
     - ``probe_cycles``
   * - ``false_hit_flush``
     - Runs after ``promote_backpressure`` in its simulation. With
       ``FILL_TIMEOUT`` at 3000, page 0xBA79004 is promoted. A full store to
       line 0x2E9E00100 of the cold page 0xBA78004 is repeated until the line
       is packed instead of leaving east alone. Line 0x2E9E40100 of the hot
       page, equal to the packed line in bits 15:0, takes an entry with a
       partial store (``st_be`` 0xF) and is made full by a full store.
       Eviction is started with the watermark at 1, and again, one ``hclk``
       cycle later each time, until ``STATUS`` shows the entry gone, because
       an entry that finds the packer busy waits for a sector to drain. A
       full store then goes to the line's frame, and a flush is written with
       ``ln_ready`` held low for 300 cycles.
     -
   * - ``false_hit_sweep``
     - Runs after ``false_hit_flush``. Eight cases of the same steps, each on
       a new hot page and a cold page that shares its page bits 11:0, with a
       random line and partial mask. The gap before the store to the frame is
       0 to 24 cycles. In four cases the flush holds ``ln_ready`` low for 0
       to 300 cycles, and in four the frame is demoted by the promotions of
       four other pages of its set.
     -
   * - ``watermark``
     - ``SB_WATERMARK`` at 127 with the east port held until stores wait.
       Then, with the watermark at 127 and at 8, eight stores to the oldest
       line right after the occupancy reaches the eviction threshold, with
       partial and with full lines. Last, ``PROMO_COUNT`` at 2 with full
       stores to one page in every cycle.
     - ``probe_cycles``
   * - ``probe_storm``
     - 80 full cold lines are packed with the east port held. Once the full
       sector's header has left, 300 probes go to its last eight slots, one
       offered in every cycle. Then a store and a probe in every cycle over
       96 lines with the watermark at 4, half of the probes to the line just
       stored, under east stalls, random ``ln_ready`` and random
       ``mq_ready``.
     -
   * - ``probe_wait_stores``
     - Runs after ``probe_storm`` in its simulation. A partial store goes to
       a line, and ``mq_ready`` is then held low while 13 probes of lines
       never stored fill the miss queue. Another partial store to the line is
       followed by stores to new lines in every cycle, of which the 8th and
       the 10th go to the line again, and the line is probed with that store
       and, in a second try, one cycle after it. Two more probes follow, and
       ``mq_ready`` rises 200 cycles later. The probe waits at its lookup
       meanwhile, while more than seven later stores are decided.
     -
   * - ``probe_wait_traffic``
     - Runs after ``probe_wait_stores``. With the watermark at 1, a partial
       store is offered in every cycle, 80% of them to one line and 20% to
       the next, and that next line is probed in half of the cycles. The
       traffic has its own seed and takes a new pair of lines every 400
       cycles. Four rounds of 2,000 cycles hold ``mq_ready`` high in one cycle
       of five, and in the third round ``ln_ready`` instead.
     -
   * - ``core_reset``
     - ``rst_n`` alone is pulsed for 30 cycles in mid-traffic. A store and a
       probe are offered through the reset and are taken in the first cycle
       that allows them. A lone store must then leave east under the
       watermark of 1 written before the reset, and the registers must keep
       their values.
     -
   * - ``fabric_reset``
     - ``hresetn`` alone is pulsed in mid-traffic, and stores must still be
       accepted during it. A write has its address phase at the first
       ``hclk`` edge after ``hresetn`` rises, while the synchronized reset is
       still asserted, so it must see at least one wait state. The next
       write is addressed in that wait and held there. Both must take effect
       at their own registers, the other registers read their reset values,
       and ``STORE_COUNT`` keeps counting.
     -
   * - ``registers``
     - Reset values, writes of all ones and of patterns, writes to read-only
       registers, ERROR responses, IDLE, BUSY and unselected transfers,
       writes addressed while another subordinate holds HREADY low for 1 to
       3 cycles, ``CTRL.enable`` clear, ``STATUS`` occupancy, and a flush
       after which every stored byte must already have left east.
     - ``probe_cycles``
   * - ``flush_twice``
     - With the watermark at 1 and ``FILL_TIMEOUT`` at 3,000, a full cold
       line is packed, and a new line is tried until one does not leave
       alone. With the watermark at 127 and the east port held, a flush is
       written, and 300 cycles later a partial store (``st_be`` 0xFF) to the
       packed line and a probe of it follow. 50 cycles later the flush is
       written again. ``ln_ready`` is then high for nine beats, the eight
       header beats and the packed line, and low for 600 cycles while
       ``CTRL`` is read, and high again until the flush ends.
     - ``probe_cycles``
   * - ``flush_under_traffic``
     - ``PROMO_COUNT`` at 4 and ``FILL_TIMEOUT`` at 200, a store in 70% of
       cycles to random lines of 20 pages (25% full), a probe of those pages
       in 20% of cycles, and ``ln_ready`` high for 30 cycles in every 40.
       After 1,500 cycles a flush is written and ``CTRL`` is read while the
       stores go on.
     -
   * - ``flush_last_cycle``
     - With ``PROMO_COUNT`` at 0 and the watermark at 127, each of 30 trials
       stores a partial cold line, holds ``ln_ready`` low, writes a flush and
       stores a second partial line 50 cycles later. ``CTRL`` is then written
       0x0 and, once ``st_ready`` has fallen, 0x3. The fall shows when a
       configuration transfer reached the core, so the flush written next
       arrives at a nearly fixed delay from it. ``ln_ready`` is raised for one
       beat 15 to 20 cycles after the fall, so that the first flush ends in
       the cycles around that arrival, and the write of 0x0 starts in each
       fifth of the ``clk`` cycle in turn. The test fails on the RTL of
       commit ``00a0931`` in 4 of the 30 trials and passes on ``a53a7d1`` and
       on the ECO revision. A monitor bound to the promotion controller in a
       separate build, outside the bench, saw the write reach the core in the
       last cycle of the first flush in those 4 trials, in 5 on ``a53a7d1``
       and in 4 in the ECO revision.
     - trials, early reads of ``CTRL.flush``
   * - ``first_status``
     - Sixteen rounds of 150 stores and 50 probes over eight pages, each
       followed by both resets, held for 6 ``hclk`` cycles and released with
       ``rst_n`` 3 and 1 ``clk`` cycles after, and 1, 3, 5, 6, 8 and 11
       cycles before, ``hresetn``. In the first eight rounds both resets are
       asserted together, at 0.3 to 3.8 ns after an ``hclk`` edge, and in the
       others ``hresetn`` is asserted 4 ``hclk`` cycles ahead.
     -
   * - ``random``
     - Eight epochs of 500 cycles with random watermark, promotion count,
       fill timeout and east readiness, stores to eight pages with 10% empty
       masks, probes in 30% of cycles, and a flush in mid-run.
     - ``probe_cycles``

The flush cases of ``promote_backpressure`` run with ``PROMO_COUNT`` at 1 and
the watermark at 1, except where noted:

* a partial and then a full store to a clean hot line, with the flush write
  started 0 to 19 cycles before them;
* a partial line of a hot page evicted east alone, followed 0 to 5 cycles
  later by a full store to it and a flush;
* a full store and a probe of a hot line, with the flush write started 0 to
  19 cycles before them;
* four rounds of a partial store to a dirty line of a full set, followed in
  the next cycle by a store that promotes another page of the set, with
  probes of every page of the set after each round;
* with ``PROMO_COUNT`` at 2 and the watermark at 127, a page promoted with a
  partial line, which a full store then makes full in the store buffer,
  followed by a flush and a full store to that line 0 to 27 cycles apart.

A flush reaches the core a few ``hclk`` and ``clk`` cycles after its write,
so these cases sweep the stores across that delay instead of aiming at one
cycle. The bench reads nothing inside the design, so it does not confirm
which offset met the window of each trace below.

In ``barred_flush`` and ``barred_sweep``, each flush must end, and each
offered store be taken, within 1,000 cycles, because the open sector is to be
closed at once when every entry that could leave is barred by a packed copy.
A sector of 64 slots drains in about 350 cycles, with a header beat about
every eleventh cycle and a line beat at most every fourth, and the barred
entries then leave east alone, so the bound lies far below the 20,000 cycles
of ``FILL_TIMEOUT`` in these runs. A flush or store that exceeds it is
reported, and ``FILL_TIMEOUT`` is then set to 1 so that the run can end.
The runs that follow another in its simulation first set both east readies
high and flush, so that they do not depend on the run before them.
In ``probe_wait_stores`` and ``probe_wait_traffic``, every probe must return
and every offered store and probe must be taken within 1,000 cycles once the
east ports are ready again, because a waiting probe holds ``st_ready`` low
only until it has read its line. A round of ``probe_wait_traffic`` ends early
when no store has been taken, or the oldest probe has not returned, for 500
cycles.
The ``partial_bank`` test requires at least 0.95 stores per cycle to one line
and to lines 4 apart, and at least 0.45 to different lines of one bank. The
``watermark`` test requires that ``st_ready`` falls with the east port held.
In ``probe_storm``, at least 16 sector lines must leave during the 300
probes of the draining sector, and ``pq_ready`` must fall at least once while
a probe is offered, because a background read that waits 4 cycles for probes
lowers it. In ``probes``, the probe with a store in the skid must return
within 40 cycles, and at least one of the 16 pairs of full stores must be
seen as two sector line beats of its line, which shows that the line was
packed in both sectors. The pairs are 0 to 7 cycles apart, and the first
store of the last eight is offered one cycle later than in the first eight,
so that the pairs meet both cycles of the packer's rhythm. The east beats of kind 0 or 3 that leave before
each try's miss request are the lines that it waited for. There must be at
most 7 in every try, and exactly 7 in at least one, which is the largest
number that the specification allows ahead of a miss request. In
``packed_repeat``, both sectors must have left
within 4,000 cycles of the release of the 66,000-cycle stall, because the
filling sector has by then held its lines for longer than the largest
``FILL_TIMEOUT``.
In ``flush_twice``, ``CTRL.flush`` must read 1 while the partial line waits
for the east port, since it was stored before the second write, and the
flush must end within 2,000 cycles once the port is released. The first nine
east beats after the second write must be the sector of the packed line
alone. In ``flush_under_traffic``, every byte noted at the write must have
left within 8,000 cycles of it, and the flush must then end within 1,000
cycles while the stores go on. The block can hold about 1,250 beats at the
write (the store buffer, 16 frames of 64 lines and two sectors with their
headers), which leave within 8,000 cycles even if new stores take most of the
port, and after the last of them the flush may still stream the rest of a
frame.
In ``flush_last_cycle``, ``CTRL.flush`` must read 1 for 150 cycles after the
release while the second line waits for the east port, the one beat released
must be the first line, and the flush must end within 2,000 cycles once the
port is ready.

The workload measures ``store_gbps`` as 64 bytes times the stores accepted in
the 20,000 cycles that start 1,000 cycles after the first acceptance, divided
by the window's length at ``period_ns``. ``cold_stream`` measures the rate of
its first part over the 3,000 cycles that start 200 cycles after the first
acceptance, of each of the four streams over whole pages over the 20,000
cycles that start 4,000 cycles after the stream's first acceptance, and of the
last part over the 20,000 cycles that follow its first acceptance. It prints
all six, and ``cold_gbps`` is the lowest. Each stream over whole pages also
prints its east beats by kind and the number of cycles in its window with
``st_ready`` low, with the first 16 of them. Each rate must be at least
57.6 GB/s, so at ``period_ns`` 1.111 a store must be taken in every cycle of
the first window, and at most two cycles of each of the others may pass
without one.

Protocol model counterexamples
------------------------------

Each counterexample of the Murphi models (``doc/models.rst``) has a directed
case in one of the runs. The phase names are those that the bench prints in
its watchdog message.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Switch off
     - Test
     - Phase
   * - ``DEMOTION_IN_BANK_ORDER``
     - ``promote_backpressure``
     - line made full by a merge, then a flush as it leaves for the frame;
       partial store to a dirty line, then a promotion in its set
   * - ``EVICTION_PLACE_AT_CHOICE`` (message)
     - ``probes``
     - miss request behind a held partial line
   * - ``EVICTION_PLACE_AT_CHOICE`` (pipeline)
     - ``promote_backpressure``
     - line made full by a merge, then a flush as it leaves for the frame;
       partial line leaving east, then a full store and a flush
   * - ``PROBE_NEWEST_SLOT``
     - ``probes``
     - one line packed in both sectors
   * - ``DEMOTING_FRAME_TAKES_DIRTY_ONLY``
     - ``promote_backpressure``
     - promoted with a partial line, made full, then a flush and a full store
   * - ``DROP_AT_CHOICE``
     - ``watermark``
     - store to the oldest line as eviction starts
   * - ``PROBE_WAITS_FOR_EVICTION``
     - ``probes``
     - probes in the cycles around an eviction
   * - ``PROBE_WAITS_FOR_OLDER_ONLY``
     - ``probes``
     - probe with a store in the skid, then a store every cycle
   * - ``DEMOTION_WAITS_FOR_PROBE``
     - ``promote_backpressure``
     - probe of a line in the merge register as a flush starts

Results
-------

Every check was first seen to fail on a planted fault in a behavioural model
of the ports (stale probe data, an early miss request, a late return, a lost
line, a packed line overtaken by a newer partial one, sector lines out of slot
order, outputs that change under backpressure, ready in reset, an AHB wait
state and a wrong probe mask). That model is not kept. The checks added with
the directed cases were seen to fail as follows. The drain and ``pq_ready``
checks of ``probe_storm`` failed on the mutant that holds the packer's
starvation flag at 0 (1 sector line in 300 probes, and ``pq_ready`` never
low). The fabric reset's second write failed on the mutant that takes the
register word while HREADY is low (``SB_WATERMARK`` read 0x20). The probes of
every frame failed on the three hot-page mutants listed below. In a copy of
the bench, the return limit failed at 8 cycles (the probe returns after 9),
the packing check failed when two packed pairs were required, the wait-state
check failed with the address phase four cycles after ``hresetn`` rose, and
the HREADY check failed when the other subordinate inserted no wait state.
The check that HREADYOUT stays high in another subordinate's wait states has
not been seen to fail. The check after the 66,000-cycle stall of
``packed_repeat`` failed on a copy of the RTL whose fill timer wraps instead
of stopping at its top value (one sector in 4,000 cycles).

The case with seven outstanding lines was run in the four-state simulator on
copies of the RTL. With the bound of ``miss_wait_in_range`` lowered from 7 to
6, the assertion failed five times, once in each try that held seven lines,
and the bench of commit ``9b8b0e4``, which lacks the case, passes on that
copy. With a five-entry east queue the case failed with at most 6 lines
outstanding. With a miss request that waits for one line more than its
snapshot whenever the snapshot is above 5, it failed with 8 lines in six
tries.

The tests of the flush and of the first status words were written for
faults that the RTL of commit ``30e3a2f`` shows at its ports, and fail there
as follows. In ``flush_twice``, ``CTRL.flush`` reads 0 while the partial line
stored between the two writes still waits for the east port. In
``flush_under_traffic``, the last byte stored before the write leaves 1,260
cycles after it and the flush still runs 1,000 cycles later. In
``first_status``, every round with ``hresetn`` asserted ahead of ``rst_n``
reads ``STORE_COUNT`` as 0x96, the 150 stores from before the resets, in the
third read after ``hresetn`` rises, and the rounds with both resets asserted
together read 0. The check of the first status words at power-up passes in
every run there, from the zero start of the simulator and from 24 random
starts of the registers test alone.

The runs below were made on that RTL with the bench of commit ``07699b9``,
with ``signoff run signoff/wcb.toml --only bench``, which builds
the bench with Verilator and runs it at ``period_ns`` 1.111. The twelve runs
took 33.4 seconds of simulation together, on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Run
     - Result
     - Wall time
     - Figures
   * - ``test=workload,cold_stream,random,seed=7``
     - pass
     - 5.0 s
     - ``store_gbps`` 57.606, ``cold_gbps`` 53.562 (54.495 with random
       masks, 53.562 with full lines, which left as 15,070 single, 440
       header and 3,464 sector line beats)
   * - ``test=workload,probes,seed=8``
     - pass
     - 3.0 s
     - ``probe_cycles`` 7. The line was packed in both sectors in 2 of 16
       tries, and the probe behind the store in the skid returned after 9
       cycles. At most 7 lines were outstanding ahead of a miss request, in
       5 of 12 tries.
   * - ``test=workload,partial_bank,seed=9``
     - pass
     - 2.6 s
     - 1.000 stores per cycle to one line, 1.000 to lines 4 apart, 0.504 to
       one bank
   * - ``test=workload,packed_repeat,barred_flush,barred_sweep,seed=10``
     - pass
     - 3.8 s
     - Both sectors left 433 cycles after the long stall.
   * - ``test=workload,promote_backpressure,false_hit_flush,false_hit_sweep,seed=11``
     - pass
     - 2.6 s
     -
   * - ``test=workload,watermark,seed=12``
     - pass
     - 2.3 s
     - 49 stores taken before ``st_ready`` fell with the east port held
   * - ``test=workload,probe_storm,probe_wait_stores,probe_wait_traffic,seed=13``
     - pass
     - 2.3 s
     - 38 sector lines left during the 300 probes, and ``pq_ready`` was low
       in 37 cycles with a probe offered
   * - ``test=workload,core_reset,seed=14``
     - pass
     - 2.1 s
     - first store and probe taken 29 cycles after ``rst_n`` rose
   * - ``test=workload,fabric_reset,seed=15``
     - pass
     - 2.5 s
     - 1 wait state in the first transfer after the reset
   * - ``test=workload,registers,seed=16``
     - pass
     - 2.4 s
     -
   * - ``test=workload,flush_twice,flush_under_traffic,seed=17``
     - fail
     - 2.6 s
     - both tests fail as above
   * - ``test=workload,first_status,seed=18``
     - fail
     - 2.2 s
     - fails as above

``store_gbps`` is 57.597 to 57.606 over the twelve runs
(``bench_min_store_gbps`` 57.597), and every run with uncontended probes
gives ``probe_cycles`` 7.

On the RTL of commit ``a53a7d1``, with the cold-stream and flush repairs, the
same twelve runs with ``flush_last_cycle`` and the rate checks of
``cold_stream`` (bench of commit ``f3fdcbf``) all pass on both revisions:
``store_gbps`` 57.603 to 57.606 and ``cold_gbps`` 57.606 on each. The
simulation took 39.4 s on the base and 46.0 s on the ECO revision, on a
loaded machine.

Before every run began with the workload, the twelve runs of one test each
also passed in the four-state simulator, each with ``BENCH PASS``, exit
status 0 and no failed assertion, on the bench with the last phase of
``packed_repeat``. They took 45 s together there, 7 s of it for
``packed_repeat``. ``probes`` passed there again with its case of seven
outstanding lines, in about 1 s, and reached 7 lines in the same 5 tries.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic.
With the bench of commit ``fec249b`` it caught 26 of 30 and 18 of 20. With the
directed cases above it catches 29 of 30 and 20 of 20, from the same draw.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 36

   * - Mutant
     - Change
     - Now
     - Caught by
   * - 0
     - ``wcb_store_buffer.sv`` line 531, ``!write_alloc`` stuck at 1 in the
       entry-full update
     - survives
     - none, see below
   * - 5
     - ``wcb_hot_pages.sv`` line 260, store index compare inverted for line
       51 of frame 6
     - caught
     - ``partial_bank``, probe of a clean line that came back dirty
   * - 24
     - ``wcb_hot_pages.sv`` line 102, line address bit 22 held at 0 in the
       store lookup of frame 1
     - caught
     - ``partial_bank``, probes of hot lines overwritten by a cold page
   * - 26
     - ``wcb_hot_pages.sv`` line 260, bit 2 of the move index compare for
       line 28 of frame 15
     - caught
     - ``partial_bank``, a moved line lost and its miss request answered
       from old data
   * - 96
     - ``wcb_regs.sv`` line 82, register word taken while HREADY is low
     - caught
     - ``fabric_reset``, write behind a waited transfer
   * - 99
     - ``wcb_packer.sv`` line 149, search compare of slot 64 stuck at 1
     - caught
     - ``cold_stream``, full lines taken below 57.6 GB/s
   * - 102
     - ``wcb_packer.sv`` line 489, packer starvation flag held at 0
     - caught
     - ``probe_storm``, probes held on the draining sector

Mutant 0 changes the copy of the update for entry 8 alone. The store match is
empty in every cycle that allocates an entry, so the registered match index
is 0 whenever ``write_alloc`` is set, and the changed term can never select
entry 8. The sign-off command's own proof does not finish in its time, so its
check still counts the mutant as a survivor. The directed cases that make a
line full through merges (``promote_backpressure``, and the merged stores of
``partial_bank``) exercise the term that it leaves intact.

On commit ``5f81c41``, whose egress reads its arrays through a one-hot mask,
the draw moved. Mutant 26 is now a bit of that mask held at 1 in
``wcb_egress.sv`` line 60, caught by ``registers``, and the hot-page change
listed as 26 above is mutant 27, caught by ``partial_bank``. The check
still catches 29 of 30 and 20 of 20 (``signoff run signoff/wcb.toml --only
mutants``), and mutant 0 is again the only survivor.
With the case of seven outstanding lines added to ``probes``, the same
command with ``-j 4`` again catches 29 of 30 and 20 of 20 in 347 s, and
mutant 0 is the only survivor. Mutant 26 is now first caught by
``fabric_reset``.

Mutant 99 of the control draw, the search compare of slot 64 stuck at 1, is
killed by ``cold_stream``, which runs its full lines with a packed line in
that slot. In the run of seed 7 on a copy of the packer with that compare
forced true, the full lines were taken at 27.487 GB/s (9,543 stores in 20,000
cycles), against 57.606 GB/s on the RTL. With the compare of slot 0 forced
true instead, the full lines kept 57.606 GB/s, since sector 0 is empty while
they run, and the lines with random masks fell to 24.770 GB/s (1,290 stores
in 3,000 cycles), which the same test rejects. The sign-off's own mutated
netlist, run with ``+signoff_mutant=99``, fails in the same way at 27.487 GB/s,
and the same build passes with a number outside the draw (150).

``make mutant-proof`` proves the mutant equivalent with the equivalence tool.
A copy of ``rtl/wcb_store_buffer.sv`` with the mutant is made in the build
folder. The module and the copy are each synthesized with their registers
kept and proved equal to their own RTL, and the two netlists are then proved
equal to each other, from two cycles of ``core_rst`` and with the registers
that have no reset free after it. The proof takes the store buffer alone with
its inputs free, so it holds for whatever the rest of the block drives. A
direct proof of the mutant's netlist against the RTL gave no verdict within
its 900 s budget, because it needs the invariant above and the registers of
the two sides do not pair by name.

The allocation hold changes the store buffer, so the proof is repeated on the
patched sources of the ECO revision. The ECO revision's mutant report in the
release run names the same mutation as mutant 0 (``'!write_alloc'`` held at 1
in the entry-full update of entry 8), at line 537 of the patched
``wcb_store_buffer.sv`` where the base has it at line 531.
``make mutant-proof-eco`` runs the three steps on the patched module and
proves this mutant equivalent as well, and it fails with the mutant moved to
entry 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make mutant-proof NUM_THREADS=4``
     - all three steps ``EQUIVALENT`` with exit 0, after 2 s, 3 s and 78 s
   * - ``make mutant-proof NUM_THREADS=4 MUTANT_ENTRY=0``
     - the netlist step ends ``NOT-EQUIVALENT`` with exit 1, since the match
       index does reach entry 0 (``sb_pk_reserve`` differs)
   * - ``make mutant-proof-eco NUM_THREADS=4``
     - all three steps ``EQUIVALENT`` with exit 0, after 3 s, 2 s and 76 s
   * - ``make mutant-proof-eco NUM_THREADS=4 MUTANT_ENTRY=0``
     - the netlist step ends ``NOT-EQUIVALENT`` with exit 1
       (``sb_eg_reserve`` differs)

The mutant is not listed under ``mutants.keep`` in ``signoff/wcb.toml``,
because that setting takes every mutant of a module out of the draw, and the
store buffer holds most of the control logic.

Coverage
--------

The coverage check of the sign-off command counts lines and branches over the
twelve runs together. With the runs of one test each that preceded the
workload in every run, and three exclusions in
``signoff/wcb.toml`` it measured 100% of 1,162 lines and of 436 branches,
and 100% of 1,172 lines and of 436 branches on commit ``5f81c41``. The
exclusions cover the default arm of the promotion state case, the clearing of
an AHB data phase held through three cycles of fabric reset, and the hold of
the store buffer's probe starvation count at 7, none of which an input can
reach. ``runs/coverage.rst`` gives the reasons and the figures before the
last phase of ``packed_repeat`` was added.

Scan shift
----------

``scripts/scan_shift.py`` simulates the stitched netlist ``build/wcb/place.v``
in shift mode. ``scan_en`` is held high and both clocks run together at
100 MHz with zero delay. A pseudo-random bit is shifted into every
``scan_in`` in each cycle, and each ``scan_out`` must return the bit sent
exactly the chain's length earlier, as listed in ``build/wcb/chains.txt``.
Every SDFH stage inverts, so a chain of odd length returns the pattern
inverted. The run lasts 96 shifts past the longest chain, so the shortest
check of a chain covers 96 bits. Before the simulation the script also
requires every scan flop of the netlist, apart from the spare flops, to be in
exactly one chain of ``chains.txt``, and each chain's length to equal its
number of listed flops.

Combinational cells come from the platform's Verilog models, read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` at run time. The kit models
only RVT cells, so the script writes wrappers for the L and SL cells in its
work folder. The SRAMs use the models in ``sim/``. The scan flops and the
clock gate use ``tests/scan/scan_cells.v``, whose flop output changes 1 ns
after the edge. Without that delay a flop behind a clock gate or a clock
buffer would take its neighbour's new value in a zero-delay simulation.

.. code-block:: sh

   make scan-shift          # every chain of build/wcb/place.v
   make scan-shift-fails    # a copy with one stage of chain 5 bypassed

The negative run copies the netlist into the work folder, connects the scan
input of the middle flop of chain 5 to the net that feeds the flop before it,
and must fail on chain 5 alone.

The shift run does not check capture, the order of the flops within a chain,
shift timing, or the distribution of ``scan_en``. The sign-off ``shift`` mode
covers the timing.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - Figures
   * - ``make scan-shift``
     - pass
     - 17 chains (six of 1,994 and ten of 1,995 flops on ``clk``, one of
       262 on ``hclk``), 32,176 scan flops, 12 spare flops outside the
       chains, 2,091 shifts, about 6 s of simulation
   * - ``make scan-shift-fails``
     - fails as intended
     - chain 5 fails, with the pattern seen after 1,993 shifts and
       inverted, and the other 16 chains pass

These runs used the ``place.v`` whose SHA-256 begins with
``d734bcb2d6446010``. It was built from commit ``d7de627`` with an
uncommitted version of ``rtl/wcb_store_buffer.sv`` (SHA-256 ``d54e08e40297``).
The membership check was also seen to fail on a copy of ``chains.txt`` with
one flop left out of chain 16.

Four-state reset check
----------------------

``tests/xcheck/reset_x_tb.sv`` runs the RTL in four states with both resets
low from time zero. ``rst_n`` is released after 20 ``clk`` cycles and
``hresetn`` 7 cycles later. Every input is held at a known idle value, with
both east readies high and ``scan_en`` low. The clocks are those of the
testbench. From four ``hclk`` and four more ``clk`` cycles after
``hresetn`` rises, these outputs must never be unknown:

* ``st_ready``, ``pq_ready``, ``pr_valid``, ``pr_hit``, ``ln_valid`` and
  ``mq_valid``, at every falling edge of ``clk``
* ``ahb_readyout`` and ``ahb_resp``, at every falling edge of ``hclk``
* the payload of ``pr_``, ``ln_`` and ``mq_`` while its valid is high,
  ``ln_kind`` among it, since it describes a beat, and ``ahb_rdata`` when a
  read completes

After 200 idle cycles the bench reads ``CTRL`` and ``STATUS``, sends a full
and a partial store, probes both lines and a line never stored, and idles for
200 more cycles. It then lists the outputs still unknown without a valid,
which no rule forbids, and ends with ``XCHECK PASS`` or ``XCHECK FAIL``.
``scripts/reset_xcheck.py`` takes the RTL files from ``design.json``, the
SRAM models from ``sim/`` and the clock gate from the platform's Verilog
model. A run fails on an ``XCHECK FAIL``, on any failed assertion, or when
the simulator does not finish.

.. code-block:: sh

   make xcheck          # the RTL as it stands
   make xcheck-fails    # a copy without the reset of the skid-buffer count

The negative run removes ``slot_count <= '0;`` from a copy of
``rtl/wcb_store_buffer.sv`` and must report ``st_ready`` as unknown.

The check does not cover a reset of one domain alone, a reset in mid-traffic,
or a start from random register values, and it does not run the netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - Findings
   * - ``make xcheck`` on commit ``9b6a4e9``
     - fail
     - ``ln_kind`` is unknown in all 442 samples, because it is loaded with
       the ``ln_`` payload on a gated clock and has no reset, so it stays
       unknown until the first east beat. Eighteen assertions fail at the
       first ``clk`` edge (0.56 ns), while the synchronized core reset is
       still unknown: ``wcb_hot_bank.sv`` lines 432 to 434 in each of the four
       banks, ``wcb_hot_pages.sv`` lines 419 to 421, ``wcb_probe.sv`` line
       302, ``wcb_promotion.sv`` line 280 and ``wcb_store_buffer.sv`` line
       820. Every other control output and every valid payload is known.
       ``ln_addr``, ``ln_mask`` and ``ln_data`` are unknown while
       ``ln_valid`` is low.
   * - ``make xcheck-fails``
     - fails as intended
     - ``st_ready`` is unknown in every sample and the first store is never
       accepted

Each run takes about 2 s. The same result, without the store-buffer
assertion, was seen on the working copy of the RTL that followed commit
``9b6a4e9``.

Cell count and clock latency
----------------------------

``scripts/check_cells.py`` counts the standard cells of a DEF, leaving out
taps, fill and decap cells (LEF classes ``CORE WELLTAP`` and ``CORE SPACER``)
and the 22 macros. SLVT cells (masters ending in ``_SL``) must be at most 35%
of the cells counted, in ``build/wcb/place.def`` and, once it exists, in
``build/wcb/final.def``. The count in ``place.def``, before the clock tree,
must lie within 10% of ``PLANNED_CELLS`` in ``flow/config.mk``, which holds
the planned size of the size budget in the specification. The count in
``final.def`` is printed for information only. A master without a LEF class,
an unplaced cell or a ``COMPONENTS`` section that does not read completely
fails the check.

``scripts/check_clock.py`` reads the latency lines of a stage report, at SS,
and requires lines for the ``clk`` registers, the ``clk`` SRAMs and the
``hclk`` registers. The register arrivals of each clock must span at most
twice ``CTS_MAX_SKEW`` (60 ps), and the earliest and latest SRAM arrival must
lie within ``CTS_MAX_SKEW`` of its clock's register range. ``make check-clock``
reads ``build/wcb/route.rpt``, because the final stage writes no latency
lines. A missing or unreadable line fails the check.

.. code-block:: sh

   make check-cells    # place.def, and final.def when it exists
   make check-clock    # route.rpt
   make check-fails    # the cases in tests/cases/bad_cells and bad_clock

``make signoff`` runs both targets after the final DEF is built. The runs
below read the stage files directly, without the make targets, which would
have redone the stages.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Result
     - Figures
   * - ``check_cells.py`` on ``place.def`` (SHA-256 ``de81e34e75f14759``)
     - pass
     - 120,693 cells, 10.1% SLVT, 3.4% under 125,000, with 11,788 taps and
       22 macros left out
   * - ``check_clock.py`` on ``cts.rpt`` (SHA-256 ``f85e5069286a0de1``)
     - pass
     - ``clk`` registers 390.6 to 446.5 ps (55.9 ps), SRAMs 384.2 to
       449.9 ps against 360.6 to 476.5 ps allowed, ``hclk`` registers 240.0
       to 244.9 ps
   * - ``make check-fails``
     - fails as intended
     - a placed count 20% over plan, an SLVT share of 40% with fill left
       out, a register spread of 72.5 ps, an SRAM latency of 488.3 ps, a
       missing ``hclk`` line and an unreadable ``clk`` SRAM line

The ``cts.rpt`` was made from the placement before that ``place.def``. Neither
check has been run on a routed or filled database of the current design,
because none has been built yet.
