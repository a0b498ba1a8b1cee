Arnstadt-WCB verification
=========================

Testbench
---------

The testbench ``wcb_tb`` (``tb/wcb_tb.sv``) instantiates ``wcb`` once as
``dut`` with its default parameters and drives every port. It is written from
the Arnstadt-WCB interface document and the specification, not from the RTL,
and it reads nothing inside the design. Its reference model is the package
``wcb_ref`` (``model/wcb_ref.sv``). Each run is selected by ``+test=NAME``,
and the sign-off command adds ``+period_ns`` for ``clk``. ``hclk`` runs at
4.0 ns and starts 0.37 ns after time zero, so its edges drift against those of
``clk``. ``scan_en`` and ``scan_in`` are held at 0.

Stimulus comes from a seeded xorshift generator in the package (``+seed=N``,
1 by default), so every simulator draws the same stores and probes. Stores and
probes are offered from queues, and an offer is held until it is accepted.
The back end's ``ln_ready`` and ``mq_ready`` are either always high, random in
every cycle, held low, or low for stretches of 50 to 300 cycles with short
ready gaps. The AHB-Lite manager issues one transfer at a time and drives and
samples at the falling edge of ``hclk``. The bench's HREADY follows
HREADYOUT in the subordinate's data phase and is high otherwise, as the
interconnect's HREADY multiplexer does.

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
``BENCH FAIL``. A run that passes ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Rule checked
   * - ``pr_``
     - Exactly one return for each accepted probe, in order, with its tag. A
       byte under ``pr_mask`` equals the probe's copy and was stored at least
       once. Bytes outside the mask are zero. ``pr_mask`` is zero when
       ``pr_hit`` is low, and not zero when it is high. A return comes 7 or
       more cycles after acceptance, and exactly 7 for an uncontended probe.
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
   * - ``ahb_``
     - Reset values, field widths, reserved bits, read-only registers,
       zero wait states, and the two-cycle ERROR response for every size but
       2 and for unmapped or unaligned addresses, with no effect.
   * - end of run
     - ``CTRL.flush`` is set and read until it clears, the east port is left
       quiet for 200 cycles, and the back end's image must then equal the host
       image for every byte ever stored. ``STATUS`` must read 0. In runs
       without a reset, ``STORE_COUNT``, ``PROBE_COUNT``, ``HIT_COUNT`` and
       ``SECTOR_COUNT`` must equal the counts seen at the ports.

A probe counts as uncontended when no store was accepted and no east beat was
offered in the 32 cycles before it, ``pq_ready`` stayed high for 8 cycles,
every earlier probe still outstanding was itself uncontended, and the core has
been out of reset for 64 cycles. Its miss request counts as uncontended when,
in addition, ``ln_valid`` stayed low and ``mq_ready`` high from acceptance
until the request was offered. Every run with uncontended probes prints
``FIGURE probe_cycles`` with the largest return or request latency among them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Covers
     - Prints
   * - ``test=workload``
     - Eight hot pages are promoted first. A store is then offered in every
       cycle, of which 30% merge into lines stored shortly before, 25% are
       full lines of hot pages and 45% are new cold lines (60% full). A probe
       goes out every 64 cycles. The east ports stay ready.
     - ``store_gbps``
   * - ``test=cold_stream``
     - 3,600 stores, each a new line of a new cold page (75% full), so that
       nothing is absorbed. No line may be lost.
     - ``cold_gbps``
   * - ``test=probes``
     - Uncontended probes of a full and a partial store-buffer line, a line
       never stored, a packed line, a line packed twice, a partial line over a
       packed one, dirty lines of a hot frame in every bank, a line in a bank
       merge register, a clean line of a hot page, and a burst over all of
       them. Two probes meet a store to their line.
     - ``probe_cycles``
   * - ``test=partial_bank``
     - Two pages are made hot and fully dirty. Then 400 partial stores each go
       to one line, to lines 0, 4, 8 and onward of both pages, and to the
       sixteen lines of bank 0.
     - rates
   * - ``test=packed_repeat``
     - Six rounds of full and partial stores to eight lines that are packed,
       with the watermark at 1 and east stalls in every other round, then
       probes. Then twice ``SB_ENTRIES`` lines are packed and a partial store
       to each waits on its packed copy while the east port is held.
     - ``probe_cycles``
   * - ``test=promote_backpressure``
     - Four dirty pages fill set 1, and a fifth is promoted while the east
       port stalls for long stretches. Stores continue to the promoting page,
       partial stores go to lines of the demoting page not yet seen east, and
       full stores to its lines already demoted, so that it reaches the
       promotion count again.
     - ``probe_cycles``
   * - ``test=watermark``
     - ``SB_WATERMARK`` at 127 with the east port held until stores wait.
       Then, with the watermark at 127 and at 8, eight stores to the oldest
       line right after the occupancy reaches the eviction threshold, with
       partial and with full lines. Last, ``PROMO_COUNT`` at 2 with full
       stores to one page in every cycle.
     - ``probe_cycles``
   * - ``test=probe_storm``
     - A store and a probe in every cycle over 96 lines with the watermark at
       4, half of the probes to the line just stored, under east stalls,
       random ``ln_ready`` and random ``mq_ready``.
     -
   * - ``test=core_reset``
     - ``rst_n`` alone is pulsed for 30 cycles in mid-traffic. A store and a
       probe are offered through the reset and are taken in the first cycle
       that allows them. A lone store must then leave east under the
       watermark of 1 written before the reset, and the registers must keep
       their values.
     -
   * - ``test=fabric_reset``
     - ``hresetn`` alone is pulsed in mid-traffic, and stores must still be
       accepted during it. A write has its address phase at the first
       ``hclk`` edge after ``hresetn`` rises and must take effect. The other
       registers read their reset values, and ``STORE_COUNT`` restarts.
     -
   * - ``test=registers``
     - Reset values, writes of all ones and of patterns, writes to read-only
       registers, ERROR responses, IDLE, BUSY and unselected transfers,
       ``CTRL.enable`` clear, ``STATUS`` occupancy, and a flush after which
       every stored byte must already have left east.
     - ``probe_cycles``
   * - ``test=random,seed=1``
     - Eight epochs of 500 cycles with random watermark, promotion count,
       fill timeout and east readiness, stores to eight pages with 10% empty
       masks, probes in 30% of cycles, and a flush in mid-run.
     - ``probe_cycles``

The ``partial_bank`` run requires at least 0.95 stores per cycle to one line
and to lines 4 apart, and at least 0.45 to different lines of one bank. The
``watermark`` run requires that ``st_ready`` falls with the east port held.
The workload measures ``store_gbps`` as 64 bytes times the stores accepted in
the 20,000 cycles that start 1,000 cycles after the first acceptance, divided
by the window's length at ``period_ns``.

Results
-------

Every check was first seen to fail on a planted fault in a behavioural model
of the ports (stale probe data, an early miss request, a late return, a lost
line, a packed line overtaken by a newer partial one, sector lines out of slot
order, outputs that change under backpressure, ready in reset, an AHB wait
state and a wrong probe mask). That model is not kept.

On the RTL, built with Verilator and run at ``period_ns`` 1.111, the twelve
runs take about 10 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Run
     - Result
     - Figures and misses
   * - ``test=workload``
     - pass
     - ``store_gbps`` 57.606
   * - ``test=cold_stream``
     - pass
     - ``cold_gbps`` 55.647
   * - ``test=probes``
     - pass
     - ``probe_cycles`` 7
   * - ``test=partial_bank``
     - fail
     - 0.995 stores per cycle to one line, 0.502 to one bank, but 0.847 to
       lines 4 apart
   * - ``test=packed_repeat``
     - pass
     - ``probe_cycles`` 7
   * - ``test=promote_backpressure``
     - pass
     - ``probe_cycles`` 7
   * - ``test=watermark``
     - pass
     - ``probe_cycles`` 7
   * - ``test=probe_storm``
     - pass
     -
   * - ``test=core_reset``
     - pass
     -
   * - ``test=fabric_reset``
     - pass
     -
   * - ``test=registers``
     - pass
     - ``probe_cycles`` 7
   * - ``test=random,seed=1``
     - pass
     -

In the four-state simulator the ``registers``, ``probes``, ``core_reset`` and
``fabric_reset`` runs pass their own checks, but assertions in the hot-page
store fail at the first ``clk`` edge, while the synchronized core reset is
still unknown, so the simulator reports a failure. The other runs have not
been run in four states.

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
