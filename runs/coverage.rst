Coverage of the bench
=====================

Line and branch coverage is measured by the sign-off command over the twelve
bench runs of ``design.json`` together, with a bar of 90% for each. The runs
below used the command that follows, each with the ``--out`` folder given in
the table.

.. code-block:: sh

   signoff run signoff/wcb.toml --only coverage -v --out build/cov/run1

The first run, on the bench as it stood, was already far above the bar and
left four points uncovered::

   rtl/wcb_packer.sv:367        wcb_packer        else       end else if (fill_timer != 16'hffff) begin
   rtl/wcb_promotion.sv:248     wcb_promotion     case       default: begin
   rtl/wcb_regs.sv:87           wcb_regs          if         end else if (reset_hold == 2'd3) begin
   rtl/wcb_store_buffer.sv:815  wcb_store_buffer  cond_then  starve_count <= (starve_count == 3'd7) ? starve_count : starve_count + 3'd1;

.. list-table::
   :header-rows: 1

   * - Run (``--out``)
     - Bench and configuration
     - Lines
     - Branches
   * - ``build/cov/run1``
     - bench before this change, no exclusions
     - 99.657% (1,161 of 1,165)
     - 99.089% (435 of 439)
   * - ``build/cov/run3``
     - last phase added to ``packed_repeat``, three exclusions
     - 100% (1,162 of 1,162)
     - 100% (436 of 436)

Only the packer point is reachable from the ports. The fill timer of the
open sector stops at its top value, and it gets there only while the other
sector drains for longer than the largest ``FILL_TIMEOUT``, which no run did.
The ``packed_repeat`` run now ends with the phase "sector held past the
longest fill timeout". After a flush, and with ``FILL_TIMEOUT`` at 0xFFFF,
100 full cold lines are stored with ``ln_ready`` held low, so that one sector
is full and the other holds the rest. The port is held for 66,000 more cycles
and then released. The second sector is overdue by then and must follow the first
within 4,000 cycles. It did so after 433 cycles. A copy of the RTL whose
timer wraps instead of stopping failed the check (one sector in 4,000
cycles). The first version of the check allowed 400 cycles and failed on the
unchanged RTL, because the full sector's 72 beats and the next header take
longer than that, so the bound was raised to a value that is still far below
the timeout. The run now lasts about 71,000 cycles and 3.3 s, and the twelve
runs 10.8 s of simulation together (9.2 s before).

The flush at the start of the phase empties both sectors. It also keeps a
flush ahead of the long stall, which matters for the mutant check. Without it
(run ``build/cov/run2``, same coverage figures) the stall gave every sector
time to close, and mutant 21 of the sign-off draw, bit 13 of the core's copy
of ``FILL_TIMEOUT`` inverted, survived. The final flush of ``packed_repeat``
had caught it before (``CTRL.flush`` still 1 after 10,000 cycles), and the
mutant count fell from 29 to 28 of 30. With the flush in place,
``signoff run signoff/wcb.toml --only mutants --out build/cov/mut2`` catches
29 of 30 and 20 of 20 again, and mutant 0 is still the only survivor.

The other three points are excluded in ``signoff/wcb.toml``:

.. list-table::
   :header-rows: 1

   * - Module
     - Point
     - Why no input reaches it
   * - ``wcb_promotion``
     - default arm of the state case
     - the state register is only loaded with the thirteen named states, and
       each has its own case item
   * - ``wcb_regs``
     - data phase cleared after three cycles of reset
     - AHB-Lite keeps HTRANS at IDLE while ``hresetn`` is low, so a data
       phase meets at most the tail of the synchronized reset, and only a
       power-up value of the unreset flag lasts three cycles
   * - ``wcb_store_buffer``
     - hold of the probe starvation count at 7
     - a count of 3 stops the probe pipeline in the next cycle, so the probe
       read that advances the count is gone two cycles later and the count
       ends at 6

An exclusion matches the whole line, so the ``wcb_store_buffer`` one also
removes the covered increment arm of the same ``?:``. Nothing remains
uncovered in ``build/cov/run3``. The command counts lines and branches only, so
conditions, expressions, toggles and FSM transitions were not measured. The
bench passed all twelve runs under ``signoff run signoff/wcb.toml --only
bench`` after the change, with ``store_gbps`` 57.606 and ``probe_cycles`` 7
unchanged. All twelve also passed in the four-state simulator.
