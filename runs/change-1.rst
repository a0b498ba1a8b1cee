Late changes on the routed base
===============================

Run ``change-1``: ``make build/wcb_eco/final.gds ECO_BASE=build/base`` with
``build/base`` holding the base revision's ``final.odb``, ``final.def``,
``final.v``, ``cts_chains.txt`` and synthesis stages of ``make signoff``'s
build, followed by ``make check-eco-size``, ``make scan-shift-eco`` and
``make equivalence-eco``. The first trials ran on an older routed base that
had no core-clock spare flops beside the register block.

Each change is one stage on the database that the stage before it saved
(``hold_change.odb``, then ``fence_change.odb``). The base flow's hold stage
and fill follow, then the extraction and timing of ``final.def``. The patched
sources were built by hand where the promotion controller's hunk of the fence
patch no longer applies (see below), and their synthesis gave
``build/wcb_eco/synth.v``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Both changes
   * - setup WNS at SS (ps)
     - -4.9
     - -72.4
   * - setup TNS at SS (ps)
     - -5.6
     - -1,241.0
   * - hold WNS at FF (ps)
     - +3.5
     - +3.4
   * - router violations after detailed route
     - 0
     - 0
   * - cells added, fill and taps left out
     -
     - 193 (limit 300)
   * - base cells moved or removed
     -
     - 3 moved, 0 removed (0.002%, limit 1%)
   * - spare cells taken
     -
     - 4 of the store decision, 12 of the register block and promotion
       controller, 3 of them flops

The allocation hold stage added 122 cells, 13 buffers of its own nets and one
hold buffer. The promotion fence stage added 22 cells, 36 buffers and 26 hold
buffers. The base's hold stage found no input under its margin after them.

::

    u_store_buffer.chosen_valid: 127 nets in its fan-out, 35 constant once it reads 0, 8 of them last on their paths
    change: hp_sd_hot from a copy of 7 gates with head_full tied
    change: 47 chosen entry registers hold while room is gated off
    change: u_regs.ctrl_fence$_DFFE_PP_ joins chain 16 after u_regs.status_held\[58\]$_DFF_P_, 1.188 um away
    change: u_regs.rg_fence$_DFFE_PP_ joins chain 4 after u_regs.hit_count\[7\]$_DFF_P_, 4.266 um away
    SCAN PASS: 17 chains, 1662 shifts

The changed netlist is equivalent to the patched sources, with the
reference's unknown values free as for the base (``make equivalence-eco``,
exit 0 after 45 s). The 3 moved cells are shifts of up to 0.3 um that the
router made beside rerouted nets.

Causes and fixes
----------------

The first allocation hold put ``room`` in place of ``chosen_valid`` at the
flop's output. Setup missed by 600 ps, because the hot-page lookup arrives
about 1,030 ps after the clock edge, 250 um east of the store decision, and
then ran through the whole decision logic that ``chosen_valid`` starts early.
``scripts/eco_points.py`` now finds, by simulating the base netlist, the last
nets of ``chosen_valid``'s fan-out that are constant once it reads 0, and
each is forced to that constant at its own loads while ``room`` is gated off.
The lookup then joins 3 to 4 gates before the registers.

The store decision's spare NAND stood 30 um from the gates, and the lookup
crossed the core twice on its way to it and back. Spares now serve only within
``SPARE_REACH`` (20 um) of the gate's place, each forced net has its own gating
beside its load, and the repair buffers of the change's own nets are SLVT.
Setup went from -535 to -198 ps on the older base and to -104 ps on the
rebuilt one. Taking ``chosen_valid`` and the occupancy compare together early
(``allocation_armed``) left one gate after the crossing where three had been,
and setup reached -72.4 ps.

On the rebuilt base no net carries ``hp_sd_hot``: synthesis folded it into
``to_bank_line``, ``hp_sd_hot & (hp_sd_dirty | head_full)``. The stage copies
the 7 gates between ``head_full`` and that net with ``head_full`` tied to 1,
which leaves the lookup.

The base's hold stage legalized its buffers with every cell free and moved
45 to 61 base cells, so the change stage now delays its own hold paths before
its legalization, in which only new cells move. The placement estimates read
``ctrl_fence``'s data input 7.2 ps short, and the routed wires needed two more
buffers than the estimate asked for, so the stage aims 20 ps further
(``CHANGE_HOLD_MARGIN``), and the base's hold stage then has nothing left. A setup repair of the routed
result after both changes (one round on extracted wires) gained nothing.

Sign-off's netlist reader failed on a new cell and net of the same name
(``allocation_below_four``), so a gate's output net now carries the suffix
``_out``. The equivalence job with the base synthesis's stages as hints ended
without a verdict after 900 and 2,400 s, also for each change alone. With the
stages of the patched sources' synthesis it proved both changes in about
90 s.

Open
----

Setup misses by 72.4 ps at the clock gate of the head registers
(``u_store_buffer.u_head_gate``) and by up to 37 ps at ``chosen_onehot``.
The path runs from the head address through the hot-page lookup's copy
(1,105 ps), 200 ps of buffered wire across the core, two gates of the change
and three of the base, to 1,414 ps against 1,341 ps required. The change's own cells were
not moved closer to the lookup, and no cell of the base was resized.

Sign-off's ``equiv`` check (``--only equiv``) passed, 6 of 6 items in 84 s,
comparing the changed netlist with the patched synthesis in functional mode.
``--only lock,design`` passed as well.

Sign-off's ``frozen`` check (``--only frozen``) keeps ports, pins, pin order,
outline and the clock tree, and fails on placement for three cells that the
router shifted by 54 to 108 nm beside rerouted nets: ``_127210_``,
``hold46660`` and ``spare_u_regs_ao22x1_0``. They are not listed under
``except``, because their names follow the base's build.

``make eco-sources`` fails on this branch, because the promotion controller
was rewritten after the fence patch was made. The sign-off runs of the changed
layout were ``--only lock,design``, ``--only equiv`` and ``--only frozen``;
the rest of the sign-off (timing, electrical, DRC, LVS among them) was not run.
