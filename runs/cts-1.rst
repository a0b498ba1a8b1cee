Clock tree on the ``packer`` placement
======================================

Runs ``cts-1`` to ``cts-6``: the clock tree stage on the placements of runs
``first`` (``cts-1`` to ``cts-4``) and ``packer`` (``cts-5``, ``cts-6``), with
timing repaired at the SS and FF corners together. ``cts-6`` is ``make cts``
with the final scripts on 8 threads, and its figures are given below where no
other run is named.
Every figure is the layout tool's own, on wires estimated from placement, and
rests on the typical-only SRAM views, so it is an estimate. Sign-off was not
run.

SRAM clock pins
---------------

The clock plan in the specification (section Clocking) hangs the 31 SRAM
clock pins on the register tree. They are taken off ``clk`` before the tree is
built and joined to it afterwards. Joining each pin to the nearest leaf net
broke the tree in the first run: a pin loads 25 fF, and all 18 regfile pins
fell to one leaf, whose slew at its pins came to about 1,760 ps.

Each SRAM now gets a buffer of its own beside its pins, fed from the input net
of the nearest ungated leaf. That was enough for the hot-page and packer
SRAMs, which came within −12 and +19 ps of the mean of the registers. The
regfiles came 53 to 87 ps after it, because every register near
them is behind a clock gate, so the nearest ungated leaf was 40 to 180 um
away. Their buffers are now fed from the tree buffer, at any level, whose
arrival and distance promise the register mean, in up to five rounds, and a
new feed is kept only if it gains. The SRAM buffers were also made the root's
size (``BUFx24``) in place of the tree's ``BUFx12``.

.. list-table::
   :header-rows: 1

   * - SRAM arrival from the register mean (SS, before repair)
     - nearest leaf
     - earlier branch for late SRAMs
   * - hot-page and packer SRAMs
     - −12 to +19 ps (``cts-3``)
     - −25 to +21 ps (``cts-6``)
   * - store-buffer regfiles
     - +53 to +87 ps (``cts-3``)
     - −39 to +56 ps, 7 of 9 within ±18 ps (``cts-6``)

Hold margin
-----------

Most hold repair is on the scan chains, where each flop's ``QN`` drives the
next one's ``SI`` directly and meets hold by about 5 ps at FF. The margin
therefore sets the count almost alone:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Endpoints under it
     - Hold buffers
   * - 15 ps (``cts-1``)
     - 16,172
     - 24,491
   * - 10 ps (``cts-2`` to ``cts-6``)
     - 12,534 to 12,901
     - 20,973 to 22,493

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - placement (``packer``)
     - after the tree and repair
   * - placed cells
     - 137,555
     - 163,701
   * - cell area
     - 21,698 um²
     - 24,414 um²
   * - setup WNS, TNS at SS
     - −73.4, −17,303 ps (ideal clocks)
     - −115.7, −36,763 ps
   * - setup WNS at FF
     - not reported
     - +129.3 ps
   * - hold WNS at SS and FF
     - not run
     - +24.7 and +10.0 ps, no endpoint failing
   * - ``clk`` registers, latency at SS
     - 
     - 429 to 495 ps, mean 449 ps (217 ps earliest at FF)
   * - ``clk`` SRAMs, latency at SS
     - 
     - 386 to 483 ps, mean 443 ps (208 ps earliest at FF)
   * - ``hclk`` registers, latency at SS
     - 
     - 173 to 180 ps
   * - clock buffers
     - 
     - 3,068, of which 22 for the SRAMs
   * - run time, memory
     - 
     - 2 min 0 s on 8 threads, 3.3 GB (3 min 7 s on 4 threads for ``cts-5``)

The tree builder kept the tree of ``clk`` within its bound of 30 ps (26.4 ps,
at 431 to 458 ps of latency, before the SRAMs were joined), and the timer puts
its registers 89.3 ps apart with the 5% derates on both sides. From the stage
report::

    clk_register_latency_ps pins 31925 min 429.2 mean 449.3 max 495.3 earliest_fast 217.0
    clk_sram_latency_ps pins 22 min 386.0 mean 443.0 max 483.4 earliest_fast 207.8
    hold_wns_ps_fast 10.0

All 12 spare flops hang on leaves of the tree, and ``scan_en`` reaches its
32,437 ``SE`` pins through 1,540 buffered nets.

Setup misses that the tree does not cause
-----------------------------------------

The worst endpoints after repair are not on the tree's account:

- ``ln_ready`` to the enables of the egress clock gates (−115.7 ps at
  ``u_egress.u_line_out_gate.u_icg/ENA``). The input travels about 280 um from
  its pin, and a gate's clock pin comes some 330 ps before the registers that
  it clocks, since it stands above them in the tree.
- ``scan_en`` into the register block (−53.4 ps at
  ``u_regs.status_held[171]`` in ``cts-5``), and on the ``first`` placement ``rst_n`` to
  ``u_probe.pq_ready`` (−129.9 ps) and ``u_store_buffer.st_ready``. These
  start at ports whose input delay counts from the mean clock arrival (about
  450 ps after the tree), while their ``set_max_delay -ignore_clock_latency``
  bound counts from zero, so the tree's latency is charged to them in full.

On the placement with 40 entries
--------------------------------

Run ``cts-7`` is ``make cts`` on the placement with ``SB_ENTRIES`` = 40
(117,974 placed cells, −3.9 ps at placement). The tree of ``clk`` came to 389
to 414 ps with 24.7 ps of skew, and every SRAM but one regfile (+32.4 ps) came
within ±26 ps of the register mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree and repair
   * - placed cells, cell area
     - 133,109, 19,727 um²
   * - setup WNS, TNS at SS
     - −3.1, −19.3 ps
   * - setup WNS at FF
     - +203.5 ps
   * - hold WNS at SS and FF
     - +24.3 and +10.0 ps, no endpoint failing
   * - hold buffers
     - 13,746, for 7,900 endpoints under the margin
   * - ``clk`` registers, SRAMs, latency at SS
     - 383 to 476 ps (mean 413), 337 to 485 ps (mean 407)
   * - clock buffers
     - 1,551, of which 22 for the SRAMs
   * - run time
     - about 2 min on 8 threads, 2.9 GB

Not checked
-----------

Clock pin slew and skew at the port registers were not measured against the
sign-off limits, and the hold figures at the SS corner rest on the same
estimate. Extraction after routing will move every figure above.
