Arnstadt-WCB design review
==========================

Each row is a concrete case in which the design, as first specified, fails.
The fixes are rules of ``doc/specification.rst``. Bench runs are named by
their ``test=`` argument, the Murphi models lie in ``model/murphi/`` and run
with ``make model``, and layout runs are recorded in ``runs/``. "Planned"
marks a test or run that is named but has not yet been run, and a commit
names the RTL on which a run passed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - A full store to line L is evicted into the open sector. A partial
       store to L then allocates an entry, which leaves east alone about 50
       cycles later, before the sector drains. The back end writes the older
       full line over the newer bytes.
     - A line whose older copy is still packed may only follow it into the
       packer, and only when full. Otherwise another entry is evicted, and the
       fill timeout bounds the wait.
     - ``test=packed_repeat`` (passes at ``aa12289``), ``wcb_messages.m`` (no error)
   * - DR-2
     - serious
     - Page E reaches the promotion count while the set's LRU way demotes
       slowly under east backpressure. E's full lines reach the head of the
       age order and are packed. Once E has its frame, a full store to one of
       them goes to the frame, and the line has two holders.
     - A page counts as promoting from the decision, and its full lines wait
       for the frame. Before the frame is taken, the slot CAM is searched for
       the page, the open sector is closed early if it holds any of its lines,
       and the promotion waits until they have left.
     - ``test=promote_backpressure`` (passes at ``aa12289``), ``wcb_messages.m`` (no error)
   * - DR-3
     - serious
     - The single-port remap SRAM limits the packer to one line every two
       cycles. A stream with three new cold lines in four is held to
       38.4 GB/s, and an all-cold stream to 51.2 GB/s by the header beats.
     - Packing is opportunistic. A full cold line that the packer cannot take
       goes east alone, so acceptance never waits on the packer. Remap writes
       use idle port cycles.
     - ``test=workload`` and ``test=cold_stream`` (passes at ``aa12289``: 57.606 and 54.514 GB/s)
   * - DR-4
     - serious
     - Partial stores every cycle to one dirty hot line, or to lines 0, 4, 8
       of dirty hot pages, need a read and a write each on one single-port
       bank, so acceptance falls to 28.8 GB/s. A probe in a write cycle either
       delays the write or misses its fixed return.
     - Each bank has a merge register that takes further partial stores to
       its line at one per cycle and answers probes of it. Banks are chosen by
       index bits 1:0 XOR 3:2 XOR 5:4. Partial stores to different dirty lines
       of one bank stay at half rate, a stated limit of single-port macros
       without a write mask.
     - ``test=partial_bank`` (passes at ``aa12289``: 1.000 stores per cycle to one line and to lines 4 apart, 0.504 to one bank; 0.847 to lines 4 apart at ``c0343b4``)
   * - DR-5
     - serious
     - Entry e (line L) starts its eviction read in the cycle in which a store
       to L is decided. The store merges into e, the read returns the older
       data, e is freed, and the store's bytes are lost.
     - The leaving entry is chosen one cycle before its read and drops out of
       the store match then, so the store allocates a new entry. For a hot
       line, the frame's dirty bit is set in that cycle.
     - ``wcb_store_pipeline.m`` (no error; counterexample with the rule off), ``test=watermark`` (passes at ``aa12289``)
   * - DR-6
     - serious
     - With the allocation hold, ``SB_ENTRIES`` = 64 and the watermark at 62,
       the free count falls to 3, ready drops and eviction never starts. The
       base hangs the same way with a watermark above ``SB_ENTRIES``.
     - The SB evicts while its occupancy is at or above the smaller of the
       watermark and ``SB_ENTRIES`` − 4, and whenever a store waits for an
       entry.
     - ``test=watermark`` with the watermark at its maximum (passes at ``aa12289``)
   * - DR-7
     - serious
     - A probe every cycle to a line in the SB holds the regfile's only read
       port, so evictions never run and the store port stops. Probes every
       cycle to one bank stop its writes and demotion reads.
     - A background access that has waited 4 cycles for a port held by probes
       lowers ``pq_ready`` for one cycle, decided a cycle ahead. This counts
       as contention.
     - ``test=probe_storm`` (passes at ``aa12289``)
   * - DR-8
     - serious
     - Configuration carried by a bare toggle is lost when a fabric reset
       returns the toggle to the level that the core last saw, and a core
       reset leaves the core's copy at its defaults. The first AHB transfer
       after ``hresetn`` rises meets a subordinate still in reset and
       completes OKAY without effect.
     - Configuration crosses with a request and acknowledge handshake and is
       sent again after either reset ends. The register block captures the
       address phase during its synchronized reset and holds
       ``ahb_readyout`` low until that reset has ended.
     - ``test=core_reset``, ``test=fabric_reset`` and ``test=registers``
       (passes at ``aa12289``)
   * - DR-9
     - serious
     - With the banks in a middle zone of 240 um, four pairs with 30 um
       channels (386 um) do not fit, nor the packer macros (150 um) in an east
       zone of 110 um. With the rows overlapped, about 2,760 bus wires need
       151% of the band's tracks under the packer.
     - The hot-page row runs along nearly the whole south edge, with the
       regfiles above banks 0 and 1 and the packer above banks 2 and 3. Long
       buses also run on M6 over both rows, since the macros obstruct M1 to M4
       only, with repeaters in the channels.
     - placement, global and detailed route (``runs/route.rst``): the rows
       fit and run ``route-2`` routes in detail without a marker, but its
       global route still overflows by 258 gcells over bank 2, so this stays
       open
   * - DR-10
     - serious
     - The cell limit of 100,000 lets a netlist of 150,000 logic cells pass
       against a block of about 50,000 placed cells.
     - None to the limit. It is a ceiling against runaway synthesis, set at
       twice the estimate because synthesis settings alone move the count by
       half. The 50,000 is pursued through ``SB_ENTRIES`` and measured as the
       placed count.
     - placed cell count in the README's table of targets (run ``rtl40`` in ``runs/``)
   * - DR-11
     - minor
     - The first size estimate left out about 4,500 hold buffers on SRAM
       inputs and about 8,000 repeaters, and 8,000 um² of cells is low for
       the flops named.
     - The size budget includes them, the outline is set from the synthesized
       area, and ``SB_ENTRIES`` from the placed count.
     - first synthesis and placement, ``runs/`` (runs ``first`` and ``rtl40``)
   * - DR-12
     - minor
     - With ``scan_en`` held at 1 in the flow, the integrated clock gates pass
       no edge in the timer, so shift paths through gated flops get no hold
       repair and fail at sign-off.
     - The flow's SDC leaves ``scan_en`` free. Sign-off holds it at 0 in
       ``func`` and leaves it free in ``shift``, where it is timed itself.
     - sign-off in the ``shift`` mode
   * - DR-13
     - serious
     - Page A demotes while a partial store to its dirty line L waits in the
       bank queue or sits in the merge register. The demotion read of L takes
       the older SRAM data, the frame is released to page B, and the late
       write-back puts A's bytes into B's line. A's store never leaves east.
     - A demotion read follows the stores already queued for its line and
       takes the merge register's contents when it holds the line. The frame
       is released only when no bank queue or merge register holds anything
       of it.
     - ``test=promote_backpressure`` (passes at ``aa12289``); ``wcb_messages.m`` has one frame, so it shows only the one-frame form
   * - DR-14
     - serious
     - A probe to L misses in every holder just after L's entry was chosen to
       leave east alone, but before L is queued in the egress. Its miss
       request leaves first, and the back end answers with data older than the
       block accepted.
     - Each leaving line reserves its place in the east line queue in the
       cycle in which it leaves the store match, and fills it later. A miss
       request waits for a snapshot of the reservation count taken at its
       lookup.
     - ``test=probe_storm`` and ``test=probes`` (passes at ``aa12289``), ``wcb_messages.m`` (no error; counterexample with the rule off)
   * - DR-15
     - serious
     - Page P is demoting from frame F1 with dirty lines left when it reaches
       the promotion count again and is promoted into frame F2. Both frames
       carry its tag, a probe can match both, and a line of F2 can leave east
       before the older copy in F1.
     - No page is promoted while any frame carries its tag, hot or demoting.
     - ``test=promote_backpressure`` (passes at ``aa12289``); ``wcb_messages.m`` has one
       frame, so it shows only the one-frame form of the case
   * - DR-16
     - serious
     - A store waits for an entry while every entry is either a partial line
       whose older copy sits in the open sector or a full line of a promoting
       page. No entry may leave, and acceptance stops until the fill timeout
       (up to 65,535 cycles) or the demotion ends.
     - The open sector closes early when a store waits and every eligible
       entry waits on a packed copy. Full lines of a promoting page go east
       alone when a store waits and nothing else may leave.
     - ``barred_flush`` and ``barred_sweep``, with 1 to ``SB_ENTRIES``
       barred entries, and ``hold_barred`` in the ECO revision, with
       ``promote_backpressure`` and ``watermark``; the models find no
       deadlock, but they close sectors at any time, so the early-close rule
       itself is not checked there
   * - DR-17
     - serious
     - Line L is packed into slot 3 of the open sector, and a newer full copy
       into slot 20. A probe of L matches two slots and can return the older
       data.
     - When the newer slot becomes visible to probes, the older slot stops
       matching them in the same cycle. It still drains in slot order, and
       the back end applies slots in order.
     - ``test=packed_repeat`` and ``test=probes`` (passes at ``aa12289``), ``wcb_messages.m`` (no error; counterexample with the rule off)
   * - DR-18
     - serious
     - A probe to L waits at its lookup for a store to L that is still in the
       pipeline. With a fixed 7-cycle return it would either return stale
       data or return late without a mark, and a probe that also waited for
       later stores to L could wait without end.
     - A probe waits only for stores accepted before it. The wait counts as
       contention and adds to the 7 cycles, and returns stay in order, each
       marked by ``pr_valid``.
     - ``test=probes``, ``test=probe_storm`` and ``test=random`` (passes at ``aa12289``), ``wcb_store_pipeline.m`` (no error; counterexample with the rule off)
   * - DR-19
     - serious
     - The egress read its six-entry line-queue arrays with a 3-bit index
       that can hold 6 or 7, and the promotion controller has select
       defaults that assign an unknown value. Equivalence then had to take
       the reference's unknown values as don't care, which can hide a real
       difference, and simulation and netlist could disagree on such a read.
     - The egress reads its flags through a one-hot mask and its head entry
       through an and-or select, so an index past the last entry reads 0.
       The promotion controller's flags, frame, scan pointer, flush position
       and queue flags each get one enable and a plain next value, so the
       reference synthesis reports no unknown constant.
     - ``make promotion-proof`` proves the rewritten controller equal to the
       frozen one, and rejects a copy whose demotion ends without its
       release. Equivalence with the reference's unknown values free passes
       on the placed netlist (``make equivalence``, CI trial ``ci12``); a
       copy with one gate changed does not pass.
   * - DR-20
     - moderate
     - The miss-request wait counter saturates at 15, which would release a
       miss request early if more lines than that were outstanding.
     - At most seven lines can be outstanding ahead of a miss request (six
       in the east line queue and one in the ``ln_`` register), as the
       specification's egress section derives, so the counter never
       saturates. The assertion ``miss_wait_in_range`` fails any run in which
       a request waits on more than seven lines.
     - The assertion, with its bound lowered to 0, fires in ``test=probes``
       and ``test=probe_storm``. The last case of ``test=probes`` holds seven
       lines ahead of a miss request, and the assertion with its bound
       lowered to 6 fires there.
   * - DR-21
     - moderate
     - The FF libraries lack the A to Y arc of the RVT cells XOR2x1, XOR2x2,
       XNOR2x1 and XNOR2x2, so their instances are untimed for hold at FF
       (2,023 lines of the final DEF of ``route-9`` name them).
     - Synthesis and every repair step are barred from the four cells, and
       ``check-cells`` fails on any instance of them.
     - CI trial ``ci10``: the placed DEF holds none of them; ``make
       check-fails`` shows ``check-cells`` rejecting one.
   * - DR-22
     - moderate
     - The mutant ``!write_alloc`` stuck at 1 in ``wcb_store_buffer`` survives
       every bench run.
     - None needed: the mutant is equivalent. It changes entry 8's copy
       alone, and the registered match index is 0 in every cycle that
       allocates an entry, so the changed term never selects entry 8. It is not listed under
       ``mutants.keep``, which takes a whole module and would leave every
       mutant of the store buffer out of the draw.
     - ``make mutant-proof``: the equivalence tool proves the mutated store
       buffer equal to the RTL in three steps through both synthesized
       netlists, and reports the copy with the mutant in entry 0, which
       changes the function, as not equal.
   * - DR-23
     - serious
     - The tree builder's single tree puts 889 of the 905 latest ``clk``
       registers under one branch of the root, and the registers' arrivals
       spread 77.5 ps at SS against the 60 ps of ``check-clock``, which costs
       hold buffers and hold margin.
     - Open. Trial ``k1`` put a trunk along the band with eight taps at
       equal wire length, each the root of a local tree. The spread fell to
       63.1 ps after routing, but the global route overflowed in 116 cells
       and setup missed by 34.4 ps, so the flow keeps the tree builder's
       tree (``runs/clock-tree.rst``).
     - ``check-clock`` on a routed layout, planned.
   * - DR-24
     - moderate
     - The route and ECO stages time on the layout tool's own extraction,
       which reads long clock wires up to 12 ps a stage fast against
       sign-off, and reads the path to ``ln_data[353]`` 5.8 ps short where
       sign-off passes it.
     - The route, ECO, hold and finish stages report timing on OpenROAD's
       extraction, read per corner. The flow takes the reference register's
       early clock at ``ln_data[353]``, where sign-off takes the late one,
       and is pessimistic there by about 50 ps. The repair inside the route
       and ECO stages still extracts changed nets with the layout tool's own
       engine, which is open.
     - Runs ``correl-1`` and ``correl-2`` (``runs/correlation.rst``): the
       flow agrees with sign-off within 0.8 ps at the 20 worst setup and 20
       worst hold ends.
   * - DR-25
     - serious
     - Late change, allocation hold. In ``test=workload`` the SB occupancy
       swings up to six entries past the watermark of 32 before eviction
       frees one, so with the hold a cold store waited in 151 cycles and
       the run gave 57.197 GB/s against 57.6.
     - In the ECO revision the fixed eviction level drops from
       ``SB_ENTRIES`` − 4 to ``SB_ENTRIES`` − 12, one constant compare and
       no flop. A watermark above 28 then acts as 28, which the ECO
       revision's interface states.
     - ``test=workload`` on the ECO sources (``runs/allocation-hold.rst``,
       57.606 GB/s)
   * - DR-26
     - moderate
     - Late change, promotion fence. Firmware writes ``CTRL`` bit 4 and then
       reads ``STATUS`` bit 17 to learn that no promotion runs. The bit
       reaches the core about 35 ``clk`` cycles after the write, and the
       status snapshot read can be older still, so a promotion can start
       after firmware has read "none running".
     - The ECO revision's interface gives the wait after the write before
       bit 17 may be trusted, derived from the two handshake rounds. A
       status bit carrying ``rg_fence`` back was not added, since it costs
       two more flops and the requirement does not ask for it.
     - ``test=fence_wait`` of the ECO bench: 12 fence writes under
       promotion traffic, each read back in ``STATUS`` exactly 40 ``hclk``
       cycles after the write and then polled, with no promotion starting in
       the 3,000 cycles that follow. The fence was in force in the core
       within 8 ``hclk`` cycles over 16 write phases. With the wait cut to
       4 cycles the case fails.
   * - DR-27
     - moderate
     - Late change, promotion fence. The fence is set while a promotion is
       demoting its victim with ``ln_ready`` low. Once ``ln_ready`` returns
       the promotion goes on and ``PROMOTE_COUNT`` rises while the fence is
       set.
     - Kept, and stated: a promotion that has left the queue before the
       fence is seen runs to its end with its demotion, as the requirement
       lets demotions under way finish.
     - The fence case set during a promotion, in the ECO bench
   * - DR-28
     - minor
     - Late change, promotion fence. ``rg_fence`` rises in the cycle in
       which the controller leaves ``IDLE`` for ``START``, and the
       promotion starts one cycle into the fence.
     - In ``START`` the fence sends the controller back to ``IDLE`` as a
       held page does, so no promotion starts while the core's copy is set.
     - The fence cases of the ECO bench
   * - DR-29
     - minor
     - Late change, promotion fence. The plan places ``rg_fence`` on a
       core-clock spare flop beside the register block, but the base had
       only fabric-clock spare flops there.
     - Four core-clock spare flops are placed beside the register block.
     - The ECO's layout stage, and ``scan-shift`` on its netlist
   * - DR-30
     - minor
     - Late change, allocation hold. A cold allocation needs at least four
       free entries, so a page can gather at most 37 lines and a
       ``PROMO_COUNT`` of 38 to 40 never promotes, which the register table
       still allows.
     - The ECO revision's interface states that counts above
       ``SB_ENTRIES`` − 3 never promote.
     - None; a documented limit
   * - DR-31
     - minor
     - Late change, allocation hold. With ``ln_ready`` low and 37 partial
       cold lines buffered, a cold store still undecided when a flush
       starts allocates after the marked entries leave, and stays buffered
       once ``flush`` reads 0. The base has the case only with the SB full.
     - The ECO revision's interface states that a store still undecided
       when the flush starts counts as accepted after it.
     - None; a documented rule
   * - DR-32
     - minor
     - Late change, allocation hold. The plan does not say which stores the
       hold applies to: a partial store to a clean line of a hot page still
       allocates, and up to two more stores are accepted after a held one
       before ``st_ready`` falls.
     - The ECO revision's interface states both.
     - The hold cases of the ECO bench (a hot-page store while the hold is
       on)
   * - DR-33
     - serious
     - Late change, allocation hold, against the timing budget. The plan
       counts on 111 ps of slack kept on the hot-page leg of the store
       decision, but no constraint of the base flow keeps it. In the routed
       base the lookup reaches the decision about 1,030 ps after the clock
       edge, and the hold's term misses setup at SS by 72.4 ps at the head
       registers' clock gate.
     - Fixed in the layout change. The lookup now crosses on a chain of
       SLVT inverters about 40 um apart, as fast as the base's own crossing
       of ``to_bank_line``, from a copy whose last gate is inverting. The two
       gates ahead of the clock gate that take the hold are folded into one
       AO221 or AOI221 each, and the clock gate's enable has its own driver.
     - Runs ``change-2`` (−72.4 ps) and ``change-3`` (met on the flow's
       reading), and the ECO revision's sign-off (``runs/change-3.rst``)
