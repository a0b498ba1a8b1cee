Late changes on route-11
========================

Run ``change-2``: ``make eco-layout NUM_THREADS=8`` at commit ``4a48de2``,
then again at commit ``bd43b35``, which takes ``ahb_wdata[4]`` behind its
inverter, on the final database of run ``route-11`` (the base
that ``signoff-7`` signed off), with the patched sources of ``make
eco-sources``. It differs from ``change-1`` in the fence change: a request
taken from the queue as ``rg_fence`` rises goes from ``START`` back to
``IDLE`` without starting a promotion, as the patched controller does, and
``ahb_wdata[4]``, which the base leaves unread, gets a port buffer beside its
pin. ``make scan-shift-eco`` and ``make check-eco-size`` followed, then the
whole sign-off of ``wcb_eco`` (``signoff-eco-3``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``route-11``)
     - Both changes
   * - Setup WNS and TNS at SS, flow's reading (ps)
     - −4.9, −5.6
     - −72.4, −1,241.2
   * - Hold WNS at FF, flow's reading (ps)
     - +3.5
     - +3.5
   * - Router markers after each change's detailed route
     - 0
     - 0 and 0
   * - Cells added, fill and taps left out
     -
     - 207 (limit 300)
   * - Base cells moved or removed
     -
     - 3 moved, 0 removed (0.002%, limit 1%)
   * - Spare cells taken
     -
     - 4 NAND2 of the store decision, 12 of the register block and
       promotion controller, 3 of them flops

::

    change: hp_sd_hot from a copy of 7 gates with head_full tied
    change: 8 nets of chosen_valid's fan-out follow room
    change: 47 chosen entry registers hold while room is gated off
    change: u_regs.rg_fence$_DFFE_PP_ clocked from clknet_leaf_165_clk with u_regs.rg_watermark\[0\]$_DFFE_PP_, 34.128 um away
    change: u_regs.ctrl_fence$_DFFE_PP_ joins chain 16 after u_regs.status_held\[58\]$_DFF_P_, 1.188 um away
    change: u_regs.rg_fence$_DFFE_PP_ joins chain 4 after u_regs.hit_count\[7\]$_DFF_P_, 4.266 um away
    SCAN PASS: 17 chains, 1662 shifts
    PASS 207 cells added, 0.002% of instances moved or removed

The three moved cells are ``_127210_``, ``hold46660`` and
``spare_u_regs_ao22x1_0``, shifted by 54 to 108 nm when the fence's new cells
were legalized beside them. They are listed under the ``[frozen]`` table's
exceptions of ``signoff/wcb_eco.toml``.

Faults found on the way
-----------------------

The first whole sign-off of the changed layout (``signoff-eco-1``, on the
layout before commit ``4a48de2``) was stopped after its logic checks had
failed. Its ``rtl`` and ``equiv`` checks found the next state of
``u_promotion.pm_promoting`` and ``u_promotion.demote`` different from the
patched RTL: the layout change held both flags in ``START`` while the fence
was set, also under the core reset, which clears them in the RTL. Its
``electrical`` check found ``ahb_wdata[4]`` meeting logic with no port
buffer. Both are fixed in the fence change. The second run (``signoff-eco-2``, on
the layout of ``4a48de2``) passed ``equiv``, ``rtl``, ``frozen``, ``bench``,
``gatesim``, ``coverage`` and ``mutants``, but ``electrical`` still found
``ahb_wdata[4]`` without a buffer: the base drives it into an inverter, which
the fence's port buffer took for the port's buffer and tapped the port
ahead of it. The fence now takes the port behind a second inverter, and that
run was stopped before its layout checks. That run also found the bench
run against the base bench and RTL in an earlier attempt, because sign-off
reads the paths of ``design.json`` from the project's root;
``scripts/eco_design.py`` now points the patched ``design.json`` at the
patched copy.

``make equivalence-eco`` had ended without a verdict (exit 2) after 700 s
and, with ``EQUIV_BUDGET=1800``, after 1,278 s on the layout with the flag
fault. On the layout of ``4a48de2`` ``make equivalence-eco NUM_THREADS=2``
proved the ECO netlist equal to the patched sources, with the reference's unknown values
free, in 64 s, and on the final layout of ``bd43b35`` in 91 s
(``signoff-eco-3.rst``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset

Setup
-----

The allocation hold misses setup at SS by 72.4 ps on the flow's reading, at
the clock gate of the head registers (``u_store_buffer.u_head_gate``), and by
up to 37 ps at ``chosen_onehot``. The hot-page lookup reaches the store
decision about 1,030 ps after the clock edge in the routed base, so the
111 ps that the change plan keeps on that leg are not in the layout: the base
flow sets no constraint that keeps them. The change's copy of the lookup then
carries it 250 um across the core, through about 200 ps of buffered wire, to
the gating beside the decision. A setup repair after both changes gained
nothing (``change-1``). The miss stands in ``signoff/pending``.
