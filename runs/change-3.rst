Late changes on route-11, setup of the allocation hold closed
===========================================================

Run ``change-3``: ``make eco-layout NUM_THREADS=8`` at commit ``78493d2`` on
the final database of run ``route-11``, with the patched sources of ``make
eco-sources``. The fence change is as in ``change-2``. The allocation hold's
layout change is new where its lookup crosses the core and joins the store
decision. ``make check-eco-size``, ``make scan-shift-eco`` and ``make
equivalence-eco NUM_THREADS=2`` followed.

Cause
-----

In ``change-2`` the hold missed setup at SS by 72.4 ps at the enable of the
head registers' clock gate (``u_store_buffer.u_head_gate``), whose clock
arrives 173 ps before the launching registers' clock. Three things were
read off its path:

* The copy of the lookup crossed 190 um to the decision on four BUFx6f that
  the slew repair placed, 236 ps from the copy's last input, where the base's
  own crossing of ``to_bank_line`` on INVx6 and INVx8 takes 138 ps.
* The crossing's net reached the forced gate and then three base gates (an
  OA21, an OR3 and an OA21) to the enable. The base's late input reaches the
  same three gates at about the same time and has 19.1 ps of slack there, so
  a gate added after the lookup costs more than the slack.
* The hold gates of the 47 chosen entry registers hung on one net behind two
  BUFx6f (83 ps), and one forced net drove 38 loads from a single OA21.

Fix
---

The change now carries the lookup on a chain of INVx8 (SLVT) at most 40 um
apart on the straight line to each cluster of the gates it joins. The last
gate of the lookup's copy is taken as its inverting twin (an AOI21 in place
of the AO21), which saves a stage. Gates at a cluster take the lookup in the
polarity that arrives and the other one from one inverter there. A forced
net gets a gate for each group of up to eight neighbouring loads, and so
does each group of eight chosen entry registers. The OA21 ``_170480_`` and
the OAI21 ``remap43308`` ahead of the clock gate are replaced by an AO221 and
an AOI221 for each of their loads, which take the base's late input and the
lookup in one stage. The clock gate gets its own copy of the enable's last
gate beside it, which cut its setup time from 53.6 to 48.0 ps.

Trials on the way, each a whole ``make eco-layout`` read on OpenROAD's
extraction at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the layout script
     - Setup at the clock gate (ps)
     - Worst elsewhere (ps)
   * - ``change-2``
     - buffered by slew repair
     - −72.4
     - −37.1 (``chosen_onehot``)
   * - 1
     - INVx8 chain 36 um apart, with a stage more where the polarity needed
       it; hold gates for each eight chosen registers
     - −10.2
     - −7.3 (``entry_valid[0]``)
   * - 2
     - forced gates for each eight loads; chain 48 um apart
     - −12.8
     - none
   * - 3
     - the other polarity from one inverter at each cluster, 48 um
     - −23.0
     - none
   * - 4
     - 36 um again; the two gates ahead of the clock gate folded
     - −5.5
     - none
   * - 5
     - INVx13 in the chain; a folded gate for each load
     - −8.1
     - none
   * - 6
     - INVx8 again, 40 um; inverting last gate of the copy
     - +3.0
     - none
   * - 7 (``change-3``)
     - the clock gate's own enable driver
     - +3.7
     - none

The wider spacing and the larger inverters lost what they should have
gained: at 48 um each stage's wire grew slower by as much as the stage count
fell, and the INVx13's input slowed the copy's last gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``change-2``
     - ``change-3``
   * - Setup WNS and TNS at SS, flow's reading (ps)
     - −72.4, −1,241.2
     - −4.9, −5.6, on the base's output ports alone
   * - Setup at the head registers' clock gate (ps)
     - −72.4
     - +3.7
   * - Hold WNS at FF, flow's reading (ps)
     - +3.5
     - +3.4
   * - Router markers after each change's detailed route
     - 0 and 0
     - 0 and 0
   * - Cells added, fill and taps left out
     - 207
     - 223 (limit 300)
   * - Base cells moved or removed
     - 3 moved
     - 3 moved, 2 removed (0.004%, limit 1%)

The flow reads the base's own output paths ``ln_data[120]`` and
``ln_data[124]`` short by 4.9 and 0.8 ps on its port budgets, as it does on
``route-11``, where sign-off reads them met.

::

    change: hp_sd_hot from a copy of 7 gates with head_full tied, the last one AOI21x1_ASAP7_75t_SL
    change: _170480_ (OA21x2_ASAP7_75t_SL) folded into 2 cells of AO221x2_ASAP7_75t_SL, one for each load
    change: remap43308 (OAI21x1_ASAP7_75t_SL) folded into 2 cells of AOI221x1_ASAP7_75t_SL, one for each load
    change: 8 nets of chosen_valid's fan-out follow room through 12 gates, and 6 hold gates keep the chosen entry registers, reached by 9 repeaters
    change: u_store_buffer.u_head_gate.u_icg takes its enable from a copy of remap55817
    added 223, removed 2, moved 3, resized 0, renamed in place 3
    PASS 223 cells added, 0.004% of instances moved or removed
    SCAN PASS: 17 chains, 1662 shifts
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset
    equivalence: exit 0 after 70 s

The worst path to the clock gate now, on the flow's reading:

::

     1    4.7   43.1   24.4 1094.5 v allocation_hot_6/Y (AOI21x1_ASAP7_75t_SL)
     1   14.3   34.9   16.3 1110.9 ^ allocation_repeat_0/Y (INVx8_ASAP7_75t_SL)
     ...
     5   16.9   31.8   24.6 1238.9 v allocation_repeat_5/Y (INVx8_ASAP7_75t_SL)
     3    2.7   18.8   13.2 1252.1 ^ allocation_lookup_0/Y (INVx3_ASAP7_75t_SL)
     1    1.5   65.9   21.0 1273.1 v allocation_folded_4_0/Y (AOI221x1_ASAP7_75t_SL)
     2    3.3   34.4   48.8 1321.9 v remap55816/Y (OR3x1_ASAP7_75t_SL)
     1    0.6   15.8   22.6 1344.6 v allocation_enable/Y (OA21x2_ASAP7_75t_SL)
                      -48.0 1348.3   library setup time
                               3.7   slack (MET)

The two removed cells are listed under the ``[frozen]`` table's exceptions
of ``signoff/wcb_eco.toml``. The margin at the clock gate is small. The
weak AOI221's slew slows the base's OR3 after it by about 12 ps, and no
stronger AOI221 is in the library.
