Arnstadt-WCB integration
=========================

Arnstadt-WCB is delivered as a hardened block for the ASAP7 kit, placed
between the CXL.mem transaction layer on its west edge and the flash
translation back end on its east edge. Its ports and registers are specified
in ``doc/interface.rst`` and its floorplan, clocking and budgets in
``doc/specification.rst``. Two revisions share one layout, ``wcb`` (base) and
``wcb_eco`` (with the allocation hold and the promotion fence).

Views
-----

The block is handed over as the views below, for each revision. None has been
built yet, because no run has reached detailed routing (see ``runs/``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``wcb.gds``
     - standard cells merged in, pins labelled on M4 to M9
   * - abstract
     - ``wcb.lef``
     - outline, pins, and obstructions on M1 to M7
   * - timing, slow
     - ``wcb_ss.lib``
     - SS, 0.63 V, 100 C
   * - timing, typical
     - ``wcb_tt.lib``
     - TT, 0.7 V, 25 C, for power
   * - timing, fast
     - ``wcb_ff.lib``
     - FF, 0.77 V, 0 C
   * - netlist
     - ``wcb.v``
     - routed netlist with its scan chains, without fill and tap cells
   * - parasitics
     - ``wcb.spef``
     - one extraction, since the kit has one RC set
   * - constraints
     - ``wcb_func.sdc``, ``wcb_shift.sdc``
     - one file for each mode

Each Liberty view is to be written for one corner in a session of its own,
from an SDC without driving cells on the ports, so that the clock port's
driver is not counted into every arc. The SRAM macros are the platform's
abstract macros, which have typical views only and no layout. They appear in
the GDS as empty cells at their placed positions, and every timing figure
through them is an estimate. Hold inside the block reads a few picoseconds
worse in flat timing than in the block's own views, so final timing of the
chip should read the netlist and SPEF flat.

Outline
-------

The die is 515.4 by 209.5 um, a core of 511.1 by 205.2 um with a margin of
2.16 um on each side (run ``rtl40``, with ``SB_ENTRIES`` = 40). The outline
is set again from each synthesis, so it can move by a few rows or sites until
the netlist is frozen.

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
signals and M8 and M9 for its supply mesh, so no chip signal should be routed
across it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - core clock, 900 MHz, for every port except ``ahb_*``
   * - ``hclk``
     - fabric clock, 250 MHz, asynchronous to ``clk``, for ``ahb_*``
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin
   * - ``hresetn``
     - fabric reset, active low, asynchronous at the pin

Both resets are synchronized inside the block by two flops in their own
domain, and either can be asserted alone. The crossings between ``clk`` and
``hclk`` are inside the block, through synchronizers and held-data
handshakes, so the chip needs no constraint between the two clocks beyond
treating them as asynchronous. The block generates and forwards no clock.
Its clock tree is built to a skew of 30 ps, and the port budgets below count
from the mean clock arrival at its port registers. The chip's clock at the
block's pins must therefore be balanced against the registers at the other
end of each port, with the block's insertion delay taken from its views.
In the routed layout of run ``route-9`` (the tree of ``route-8``, which the
later stages leave alone) the ``clk`` registers are clocked
445.5 to 523.0 ps after the pin at SS (mean 480.6 ps), the SRAMs 455.0 to
527.8 ps, and the ``hclk`` registers 232.3 to 245.6 ps, on the layout tool's
extraction after detailed routing. These figures rest on the typical-only
SRAM views and are estimates.

At a core reset, a transfer already offered on ``ln_`` or ``mq_`` is
withdrawn, which the back end must tolerate. After either reset ends, the
block sends its configuration into the core again before it accepts a store.
The event counters are kept in the core, so a core reset clears them and a
fabric reset does not. After a fabric reset the status and counter registers
read zero until the next status word arrives, a few ``hclk`` cycles later.

Port timing
-----------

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
   * - ``clk``, ``hclk``
     - 
     - 
     - ``BUFx4_ASAP7_75t_R``

The delays are the share of the period taken outside the block, and every
minimum delay is 0. Every port is registered next to its pin inside the
block. ``st_ready`` and ``pq_ready`` are driven by flops. ``ln_ready`` and
``mq_ready`` only enable the load of the east output registers and move their
queue pointers (23 and 16 register and clock-gate inputs in unit synthesis).
The clock gate of the ``ln_`` register opens on an offer alone, and
``ln_ready`` selects load or hold at the register itself, because the gate is
clocked about 200 ps before the registers and the input could not reach its
enable in time (run ``cts-9``).

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 15
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 16
     - ``hclk``
     - ``scan_in[16]``, ``scan_out[16]``

Scan uses mux-D flops with ``scan_en`` as the shift enable, held at 0 in
functional operation. Both clocks are pulsed at 100 MHz during shift. Each
chain stays in one clock domain and has no lockup latch, and the chain order
is the order in the delivered netlist. Every clock gate passes its clock while
``scan_en`` is high.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.7 V
nominal. Their pins are the straps of the block's M8 and M9 mesh, which the
chip's grid should meet strap for strap. The macros draw an estimated 106 mW
(8 mW for each of the eight 256x256 SRAMs and 3 mW for each of the other
fourteen), which is 151 mA at 0.7 V, on top of the cells' power.

The block takes 3% of the supply (21 mV at 0.7 V) for its own static IR drop
on each rail, measured from its supply pins; run ``signoff-5`` found 9.5 mV
(1.35%) on VSS and 8.0 mV (1.15%) on VDD, with 220.33 mW in all at TT in the
``workload`` run (estimates, on the macros' configured power). The drop of the chip's grid up
to those pins adds to this, so the chip must hold its own share within what
is left of its limit.

Registers
---------

The register block decodes ``ahb_addr[11:0]`` and so occupies a 4 KiB window,
with registers at offsets 0x000 to 0x028. The chip's address map sets the
window's base, and its interconnect drives ``ahb_sel`` for that window. Any
other transfer in the window gets an ERROR response.

Status
------

What is signed off and what is not is listed in the README's table of
targets.
