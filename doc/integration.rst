Arnstadt-WCB integration
=========================

Arnstadt-WCB is delivered as a hardened block for the ASAP7 kit, placed
between the CXL.mem transaction layer on its west edge and the flash
translation back end on its east edge. Its ports and registers are specified
in ``doc/interface.rst`` and its floorplan, clocking and budgets in
``doc/specification.rst``. The block is flat, one cell named ``wcb``, in two
revisions that share one layout: ``wcb`` (base) and ``wcb_eco`` (with the
allocation hold and the promotion fence). Both revisions hand over the same
cell name, so the chip's netlist does not change between them.

Views
-----

``make views`` builds the hand-off views from a finished layout and writes
them to ``views/`` in the revision's build folder, ``build/wcb`` by default.
``make views LAYOUT=build/wcb_eco`` builds those of the ECO revision from the
same file names in its own folder. For the base, the target first brings the
layout up to date, so that a clean checkout builds the GDS and then its views.
``make check-views`` checks that the folder holds every view, non-empty, for
the cell ``wcb`` and, in each Liberty file, the operating conditions of its
corner. The views are built and never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout
     - ``wcb.gds``
     - copy of the final GDS: standard cells merged in, pins drawn and
       labelled on M4 to M9
   * - abstract
     - ``wcb.lef``
     - outline, pins, and M1 to M9 and the threshold implants blocked over
       the whole cell
   * - timing, slow
     - ``wcb_ss.lib``
     - SS libraries, 0.63 V, 100 C, SS parasitics
   * - timing, typical
     - ``wcb_tt.lib``
     - TT libraries, 0.7 V, 25 C, TT parasitics
   * - timing, fast
     - ``wcb_ff.lib``
     - FF libraries, 0.77 V, 0 C, FF parasitics
   * - netlist
     - ``wcb.v``
     - routed netlist with its scan chains, spare cells and tap cells,
       without fill and decap cells
   * - parasitics
     - ``wcb_ss.spef``, ``wcb_tt.spef``, ``wcb_ff.spef``
     - OpenROAD's extraction of the final DEF
   * - constraints
     - ``wcb_func.sdc``, ``wcb_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as sign-off
       reads them, with propagated clocks, written out again after reading

The platform has one set of RC rules, so the three SPEF files hold the same
extraction, and the TT view uses the RC of the slow and fast corners. The
SRAMs have typical views only, which serve every corner, so each Liberty view
rests on them as an estimate. They appear in the GDS as empty cells at their
placed positions, because the platform has no layout for them.

Each Liberty view is written in a session that has only its own corner's
libraries loaded. With several corners loaded, the fast view would take the
slow corner's clock-to-output and hide hold misses at the top. The views are
written from a copy of ``constraints/func.sdc`` without its
``set_driving_cell`` lines, which the build makes and checks (it fails when no
line was dropped or a clock is gone), because the model would otherwise count
the clock port's driver into every arc. ``scan_en`` is held at 0 as in
sign-off's functional mode, so it has no arc in the Liberty views, and scan
shift is timed at the chip with the netlist, the SPEF and ``wcb_shift.sdc``.

The written SDC files set every port budget against a register clock pin
(``-reference_pin``), which the source files choose while they are read. The
pin names are flat names inside the block, so the files apply as they are to
the block alone, and with the instance path in front of each name at the
chip. The Liberty views carry no path inside the block, so final timing of
the chip should read the netlist and SPEF flat.

The release runs of release 1.1 (run ``release-1.1``, ``runs/release-1.1.rst``)
built every view of both revisions from a fresh clone with an empty build
folder, and ``check-views`` passed on both sets; the sizes below are theirs,
and equal those of the record runs ``signoff-8`` and ``signoff-eco-6``. Each
set took about five minutes, most of it in the extraction.

.. list-table::
   :header-rows: 1

   * - File
     - ``wcb`` (bytes)
     - ``wcb_eco`` (bytes)
   * - ``wcb.gds``
     - 260,105,476
     - 260,662,944
   * - ``wcb.lef``
     - 312,760
     - 312,760
   * - ``wcb_ss.lib``, ``wcb_tt.lib``, ``wcb_ff.lib``
     - 5,145,522, 5,152,903, 5,075,162
     - 5,144,767, 5,145,459, 5,080,057
   * - ``wcb.v``
     - 17,490,665
     - 17,532,227
   * - each SPEF
     - 356,218,945
     - 357,143,693
   * - ``wcb_func.sdc``, ``wcb_shift.sdc``
     - 899,209, 900,174
     - 898,857, 899,822

Timing views against the block
------------------------------

The table compares two ports of each Liberty view of ``wcb`` with the
block's own timing of the same path on the final layout, with the SPEF and
the libraries of the same corner and the constraints from which the views
were written. For the block's own figure each port gets a budget of 0
against the clock at its pin. ``scripts/view_arcs.py`` reads the Liberty
figures from the tables at a clock and input transition of 0 ps and at the
port's load (5 fF) plus the output pin's own capacitance, which the tables
count in, taking the larger of the rise and fall values for the late arcs
and checks and the smaller for the early arcs. The setup path of ``st_valid``
ends at the store count registers, and ``st_ready`` is driven by a flop. The
views of ``wcb_eco`` give the same figures within 0.6 ps.

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - SS, Liberty
     - SS, block
     - TT, Liberty
     - TT, block
     - FF, Liberty
     - FF, block
   * - ``st_valid`` setup to ``clk``
     - 74.0
     - 95.9
     - 43.8
     - 69.3
     - 33.1
     - 59.7
   * - ``st_valid`` hold to ``clk``
     - 221.0
     - 229.0
     - 182.8
     - 190.8
     - 160.3
     - 168.3
   * - ``clk`` to ``st_ready``, late
     - 743.5
     - 779.7
     - 543.0
     - 569.7
     - 427.0
     - 448.1
   * - ``clk`` to ``st_ready``, early
     - 721.3
     - 685.6
     - 528.7
     - 502.7
     - 416.8
     - 396.2

Two differences are systematic, and both are expected. The block's setup and
hold figures include the clock uncertainty (30 ps and 8 ps), which the model
leaves to the chip's own constraints. Taken off, the hold figures agree
exactly, as do those of ``ln_ready`` (setup 47.5 and hold 286.0 ps at SS).
The clock-to-output arcs are written without the 5% OCV derate of the
block's constraints, while the setup and hold arcs carry it. The late arcs
times 1.05 and the early arcs times 0.95 agree with the block to within
1 ps. The chip must therefore apply its 5% cell delay derate to the
block's arcs as it does to any cell, and no check derate, to read the block
as sign-off does. Each view holds its own corner's clock-to-output: the fast
view's late arc is 427.0 ps against 743.5 ps at SS.

The setup of ``st_valid`` in the views is 8.1, 4.5 and 3.4 ps above the
block's own figure less the uncertainty at SS, TT and FF, which errs on the
safe side. The cause is the load on ``st_ready``: the views' input checks are
timed with ``st_ready`` loaded to its max_capacitance (184.32 fF with its own
pin) in place of 5 fF, and ``st_valid`` meets ``st_ready`` in an AND gate,
whose output takes the slower transition of its two inputs. Run
``view-probe-1`` (``make view-probe`` on the base's layout of release 1.1)
gave, with ``st_ready`` at its max_capacitance, the block's figures 74.00,
43.84 and 33.15 ps at SS, TT and FF, the views' figures to 0.05 ps, and with
the gate's ``st_ready`` input disabled 65.38, 38.95 and 29.54 ps at either
load. The same load was found on the layout of release 1.0, whose SS view
read 5.4 ps above the block. ``mq_ready`` read 3.4 ps lower in the SS view
than in the block on release 1.0 (34.3 against 37.7 ps), which errs on the
unsafe side, and its cause was not looked into there. On release 1.1 the
same run gives ``mq_ready`` 41.19 ps in the block against 41.2 ps in the SS
view, but 12.75 against 11.6 ps at TT and 0.48 against −0.5 ps at FF: the
TT and FF views read about 1 ps low, on the unsafe side. At TT the rising
input agrees (2.70 ps in the block, 2.7 ps in the view's rise constraint)
and the falling one is low (12.75 against 11.6 ps), on a path through
three full adders to ``u_egress.eg_miss_ready`` (the block's figures from
run ``view-probe-1``, the view's from its rise and fall constraints at zero
transitions). The cause was not found. ``ln_ready`` agrees at all three corners (47.5, 56.0 and
63.9 ps). On the ECO revision's views (run ``view-probe-2``) the same holds:
``st_valid`` reads 74.51, 44.37 and 33.37 ps in the block with ``st_ready``
at its max_capacitance against 74.5, 44.4 and 33.4 ps in the views,
``ln_ready`` agrees at all three corners, and ``mq_ready`` agrees at SS
(28.8 ps) and reads low in the TT and FF views by 1.1 and 0.9 ps (2.8
against 3.91 ps, −6.5 against −5.59 ps).

The model leaves out the constraint exceptions that name a destination
clock. These are the bounds of the crossings between ``clk`` and ``hclk``,
which apply to paths inside the block. Each view's clock-to-output arcs
stand twice: the group that carries an ``sdf_cond`` holds the early delays,
so a reader that takes the first group of a pin must take the unmarked one
for late timing.

The block's figures come from ``views_work/arcs_ss.rpt`` and its siblings,
which ``make views`` writes beside the views.

Outline
-------

The cell is 516.24 by 209.52 um, a core of 511.92 by 205.2 um with a margin of
2.16 um on each side (the LEF of the release run, for both revisions).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - ``st_*``, ``pq_*``, ``pr_*`` (1,242 pins)
     - M4, M6
   * - east
     - ``ln_*``, ``mq_*`` (658 pins)
     - M4, M6
   * - north
     - ``ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_*``
       (125 pins)
     - M5, M7
   * - top
     - ``VDD``, ``VSS``
     - M8, M9

The probe ports sit in the south half of the west edge and the store ports in
the north half. Data bits are interleaved with their byte enable or mask bit,
lane by lane. Exact pin positions are in the LEF. The block uses M2 to M7 for
signals and M8 and M9 for its supply mesh, and its abstract blocks every metal
over the whole cell, so no chip signal may be routed across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - core clock, 900 MHz, for every port except ``ahb_*``
   * - ``hclk``
     - fabric clock, 250 MHz, asynchronous to ``clk``, for ``ahb_*``

The crossings between ``clk`` and ``hclk`` are inside the block, through
synchronizers and held-data handshakes, so the chip needs no constraint
between the two clocks beyond treating them as asynchronous. The block
generates and forwards no clock. Its clock tree is built to a skew of 30 ps.

``hclk`` may stop while the core runs, outside the fabric reset. The core
keeps the last configuration word that it received, and traffic goes on.
Status and counters read over AHB are not updated until ``hclk`` runs again,
and the first status snapshot that arrives after it restarts may be one taken
before it stopped.

In the routed layout of run ``signoff-8`` the clocks arrive after the pin as
below, on OpenROAD's extraction after detailed routing. The late figures are
at SS and the earliest at FF. They include the ECO stage's delay buffers on
the clock pins of registers that inputs reach late. The ECO revision's
layout (run ``change-6``) differs by at most 0.2 ps at the registers. The figures rest on the
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Sinks
     - At SS (ps)
     - Mean at SS (ps)
     - Earliest at FF (ps)
   * - ``clk`` registers
     - 422.7 to 484.8
     - 449.0
     - 220.7
   * - ``clk`` SRAMs
     - 423.0 to 482.0
     - 453.3
     - 230.4
   * - ``hclk`` registers
     - 236.4 to 247.2
     - 243.1
     - 128.3

The chip's clock at the block's pins must be balanced against the registers
at the other end of each port, with this insertion delay taken from the
Liberty views, whose arcs count from the clock pin.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver and load assumed
   * - ``st_*``, ``pq_*``, ``pr_*``
     - ``clk``
     - 445 ps
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``ln_*``, ``mq_*``
     - ``clk``
     - 555 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``ahb_*``
     - ``hclk``
     - 1.8 ns
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``scan_*``, and every port in ``shift``
     - ``clk`` or ``hclk``
     - 40% of the period
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``rst_n``, ``hresetn``
     - ``clk``
     - 40% of the core period, bounded to 1.111 ns as a crossing
     - ``BUFx2_ASAP7_75t_R``
   * - ``clk``, ``hclk``
     -
     -
     - ``BUFx4_ASAP7_75t_R``

The delays are the share of the period taken outside the block, and every
minimum delay is 0. They count from the clock arrival at the register whose
arrival lies nearest the mean of its clock's registers, so that the chip's
clock at that register, not at the pin, is the reference. Every port is
registered next to its pin inside the block. ``st_ready`` and ``pq_ready`` are
driven by flops. ``ln_ready`` and ``mq_ready`` only enable the load of the
east output registers and move their queue pointers. The clock gate of the
``ln_`` register opens on an offer alone, and ``ln_ready`` selects load or
hold at the register itself, because the gate is clocked about 200 ps before
the registers and the input could not reach its enable in time (run
``cts-9``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Function
   * - ``rst_n``
     - ``clk``
     - core reset, active low, asynchronous at the pin
   * - ``hresetn``
     - ``hclk``
     - fabric reset, active low, asynchronous at the pin

Each reset is synchronized into its own domain by two flops, and the control
registers behind it use synchronous reset. The domain's clock must therefore
run while its reset is asserted, and a reset pulse that spans no rising edge
of that clock is not seen. Either reset can be asserted alone.

A core reset discards every buffered line, every hot page and all page state,
and clears the status and the event counters, which are kept in the core.
``st_ready`` and ``pq_ready`` may still be high at the first three ``clk``
edges after ``rst_n`` falls, and a store or probe accepted there is discarded
(such a probe gets no return). They then stay low until the synchronized reset
has ended. ``ln_valid``, ``mq_valid`` and ``pr_valid`` are low from the first
``clk`` edge at which the synchronized reset is seen, so a transfer already
offered on ``ln_`` or ``mq_`` is withdrawn, which the back end must tolerate
at a core reset. The configuration registers keep their values and are sent
into the core again once the reset has ended, and no store is accepted before
that.

A fabric reset returns the configuration registers to their reset values and
sends those into the core, where traffic continues without a pause. The event
counters run on. The register block's copy of status and counters reads zero
until the next status word arrives, a few ``hclk`` cycles after the reset
ends. An address phase taken while the synchronized reset is asserted is held
with ``ahb_readyout`` low until the reset has ended, so the first transfer
after ``hresetn`` rises completes normally.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops per chain
   * - 0 to 15
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 1,565 (chains 0 to 4) or 1,566
   * - 16
     - ``hclk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 258

Scan uses mux-D flops with ``scan_en`` as the shift enable, held at 0 in
functional operation and high while the chains shift, with both clocks pulsed
at 100 MHz. Each flop's ``SI`` is fed from the ``QN`` of the flop before it,
because the library's scan flop has no ``Q``, so the shifted value is
inverted at every stage. Each chain stays in one clock domain and has no
lockup latch, and the chain order is the order in the delivered netlist.
In the release run ``scan-shift-final`` and ``scan-shift-eco`` shifted all 17
chains of each revision's netlist. The ECO revision's three new registers
join chain 4 (``rg_fence``, which makes it 1,566 flops long) and chain 16
(``ctrl_fence`` and ``config_shadow[32]``, 260 flops). Every clock
gate passes its clock while ``scan_en`` is high.

The ``shift`` constraints do not hold ``scan_en``, so they time the shift and
the capture cycles alike, and ``scan_en`` itself as an input of ``clk`` with
40% of the period (4 ns) into the ``SE`` pins of the scan flops and the test
enables of the clock gates of both clocks. ``scan_en`` reaches 25,528 of the
25,544 ``SE`` pins through its own tree of 1,855 buffers and inverters, 2 to
20 stages deep, which the flow builds for slew and fanout and times for hold
but not for setup. The other 16 pins belong to the spare flops and are tied low.
``make report-scan-enable`` writes the delay of the tree from the port to each
pin at SS and FF on the final extraction to ``build/wcb/final.rpt.scan_enable``,
the earliest over the early paths and the latest over the late ones. On the
base layout of commit ``366e0d2`` it gave the figures below. OpenROAD's timer,
which sign-off runs, reads the same tree 11 to 31 ps slower (184.1 to
1,865.3 ps at SS and 94.2 to 873.3 ps at FF).

.. list-table::
   :header-rows: 1

   * - Pins
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - 25,051 scan flops of ``clk``
     - 161.5 to 1,835.0
     - 83.5 to 860.7
   * - 218 clock gates of ``clk``
     - 393.2 to 1,595.5
     - 213.1 to 820.3
   * - 258 scan flops of ``hclk``
     - 355.1 to 1,249.3
     - 182.5 to 633.1
   * - ``u_regs.u_status_gate``, the clock gate of ``hclk``
     - 756.4 to 986.6
     - 414.4 to 519.6
   * - spread over all pins
     - 1,673.5
     - 777.3

In a partial sign-off of that layout (slack, sdc, constrained and exceptions)
``shift`` passed at every corner, with its worst setup of +763.5 ps at SS on
a crossing bound and its worst hold of +3.3 ps at FF. OpenROAD's timer, one
corner a session as in sign-off, gave ``scan_en`` the slack below. The latest
pin at SS still leaves about 4 ns of the shift period, so the spread needs no
bound of its own.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` into
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``clk`` pins
     - +3,999.3 (``u_egress.eg_miss_ready``)
     - +38.9 (``u_egress.ln_data[323]``)
   * - ``hclk`` pins
     - +4,314.2 (``u_regs.status_held[36]``)
     - +178.0 (``u_regs.data_write``)

Spare cells
-----------

The base layout holds 64 spare cells for metal changes, in three groups of
20, each with its own tie-low cell, and four more flops on ``clk`` beside the
register block. Their inputs are tied low, the flops' clock pins join the
clock of their group, and every spare but the flops is marked dont_touch.
The spare flops are leaves of the clock tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock of the flops
     - Place (um, lower left of the die)
   * - ``spare_u_store_buffer_*``, next to the store decision
     - ``clk``
     - x 116.6 to 124.1, y 160.4 to 162.0
   * - ``spare_u_promotion_*``, next to the promotion controller
     - ``clk``
     - x 264.7 to 272.9, y 167.4 to 169.0
   * - ``spare_u_regs_*``, next to the register block
     - ``hclk``, and ``clk`` for ``spare_u_regs_clk_*``
     - x 108.1 to 132.0, y 190.6 to 194.9

Each group holds four each of ``SDFHx1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``,
``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R`` and ``INVx1_ASAP7_75t_R``,
and ``spare_u_regs_clk_*`` holds four ``SDFHx1_ASAP7_75t_R``. The places are
those of run ``route-10``, which every later base keeps.

The ECO revision takes 12 spares of the register block's group for the
promotion fence: two ``hclk`` flops, one ``clk`` flop, three inverters, two
NAND2 and four NOR2. The allocation hold takes none, because its gates on
the late lookup are SLVT cells of other kinds than the spares, so 52 spares
are left in ``wcb_eco``.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.7 V
nominal. Their pins are the straps of the block's M8 and M9 mesh, 1.6 um wide
at a 12 um pitch, which the chip's grid should meet strap for strap. The
runs of release 1.1 found 219.8 mW at TT in the ``workload`` run for ``wcb``
and 219.8 mW for ``wcb_eco``. In release 1.0 the sign-off's power report put
185.6 mW of 222.0 mW in the macro group; that share was not read again. The
SRAMs have typical views only, so the figures are estimates.

The block takes 3% of the supply (21 mV at 0.7 V) for its own static IR drop
on each rail, measured from its supply pins. The runs of release 1.1 found
9.7 mV (1.38%) on the worse rail of ``wcb`` and 9.7 mV (1.38%) on that of ``wcb_eco``. Both figures rest on the macros'
configured power and are estimates. The drop of the chip's grid up to those
pins adds to this, so the chip must hold its own share within what is left
of its limit.

Registers
---------

The register block decodes ``ahb_addr[11:0]`` and so occupies a 4 KiB window,
with registers at offsets 0x000 to 0x028. The chip's address map sets the
window's base, and its interconnect drives ``ahb_sel`` for that window. Any
other transfer in the window gets an ERROR response.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - ``CTRL`` bit 4
   * - ``wcb``
     - base
     - reserved, reads 0
   * - ``wcb_eco``
     - allocation hold and promotion fence
     - promotion fence

``wcb_eco`` is made from the routed database of ``wcb`` by two late changes,
with the clock tree frozen, and keeps its outline, pins and supply. Its views
are built with ``make views LAYOUT=build/wcb_eco``.

With the allocation hold, a store that misses both the store buffer and the
hot pages waits at the input while fewer than four store-buffer entries are
free, and ``st_ready`` stays low until four are free. Stores that hit keep
flowing. Eviction goes on while a store waits, so ``st_ready`` always rises
again. The ECO revision starts eviction at ``SB_ENTRIES`` − 12 at the latest,
so an ``SB_WATERMARK`` above 28 acts as 28, and a ``PROMO_COUNT`` above 37
never promotes.

The promotion fence is ``CTRL`` bit 4. It is carried into ``clk`` with the
rest of the configuration, and while it is set no new page is promoted into
the hot-page store. Demotions already under way finish. Firmware sets the bit
before a maintenance window, so that the set of hot pages stops changing
while stores go on, and waits until ``STATUS`` bit 17 (a promotion or
demotion in progress) reads 0 before it relies on that set. A ``STATUS`` read
shows the fence in force only when it is made 40 ``hclk`` cycles or more
after the write, since the bit crosses with the configuration handshake and
the status snapshot crosses back with its own. It clears the bit when the
window ends. After a fabric reset alone the bit reads 0 and promotions resume
once that value has crossed. A core reset alone keeps it. In the base revision the bit reads 0 whatever is
written.

Status
------

Release 1.1 is commit ``db41625``, whose sources and flow are those of
commit ``24fa230``: both revisions were built from a fresh clone with an empty
build folder, and both give SIGNOFF PASS in the sign-off command's release
runs (run ``release-1.1``, ``runs/release-1.1.rst``). The views above are
those runs'. Release 1.0
is commit ``8eae4e6``. What stays open is listed in the README's table of
targets and in ``signoff/pending``: the ``clk`` registers' clock arrivals
spread 62.2 ps against the project's 60 ps, and the global route overflows
by one track in 14 routing cells, and setup at SS is met by only +7.3 ps on
the base and +2.9 ps on the ECO revision, at the head registers' clock gate,
against the release's aim of +10 ps.

Main, after release 1.1, carries the repairs of twelve faults in RTL and
constraints that both revisions share (``runs/repair-1.rst`` to
``runs/repair-4.rst``), and is not a release. The figures above are release
1.1's. Main's base was laid out again (run ``repair-4``), and its sign-off
(run ``signoff-13``) gives setup +18.7 ps at SS, hold +3.1 ps at FF,
216.5 mW at TT and a worst rail drop of 1.37%, with its ``clk`` registers
clocked 438.6 to 521.2 ps at SS in the final layout and every store-rate
goal met. The packer takes a line only after the east line queue has stayed
empty for eight cycles, a promotion lets its page's full lines leave east
until its move starts, and a demotion outside a flush uses only the east
cycles that the store buffer leaves free, so streams of full stores, with or
without rewrites of the line just stored, are taken at one store per cycle
with promotion on or off. Its shift-mode SDC view is 4.3 MB, because the shift mode bounds
the crossings from the ``clk`` registers by name so that ``scan_en`` stays
timed into the ``hclk`` registers. A chip that takes main should build the views of both revisions
again with ``make views``.
