Release 1.1
===========

Release 1.1 recovers power and area of both revisions. RTL, bench, reference
model, function and limits are those of release 1.0. The layout changes, and
its flow with it:

- No hold repair before detailed routing. Setup repair mends hold as well, so
  hold is set aside while the tree stage and the global-route stage repair
  setup, and hold is first repaired by the route stage on extracted wires.
- The routed repairs and the hold stage use the delay cells HB1 to HB4.
- The scan chains visit their clock leaves from the latest arrival band
  (8 ps at SS) to the earliest, so that no link runs to a clock more than one
  band later (15 links of 25,544 do, at the tree stage).
- The final reports of both revisions are timed in OpenROAD's timer.
- The ECO revision gets a setup stage after both changes, on extracted wires.

Runs
----

``signoff-8`` is ``make signoff-base`` on a clean checkout of commit
``0752bed`` (the layout built at ``1c65969``) with an empty build folder, at
8 threads, with the sign-off command's ``--record``. ``signoff-eco-6`` is
``make signoff-eco`` in the same checkout at commit ``598ac78``.
``release-1.1a`` was the first attempt at the release runs there: ``make
signoff-base RELEASE=1`` at commit ``0752bed`` gave SIGNOFF PASS, and ``make
signoff-eco RELEASE=1`` at commit ``24fa230`` was cut off with the machine,
which was replaced, so it left no result. ``release-1.1`` is ``make signoff
RELEASE=1`` at 8 threads on a fresh clone of commit ``db41625``, whose
changes since ``24fa230`` are records and documents, with an empty build
folder on the new machine. It built both layouts again from the committed
files, in about 20 minutes for the base and 15 for the ECO revision, with the
same cell counts, slacks, power, drop and view sizes as ``signoff-8`` and
``signoff-eco-6``, and ran both release runs, each revision's own checks and
its views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells, final (base and ECO revision)
     - 134,079 and 134,300
     - 127,160 and 127,458
   * - Hold cells, base
     - 10,667
     - 3,253 (2,775 ``hold*`` and 478 SRAM hold buffers)
   * - ``clk`` registers at SS, tree stage
     - 382.6 to 430.5 ps
     - 382.2 to 430.6 ps
   * - ``clk`` registers at SS, routed
     - 424.8 to 487.3 ps (62.5 ps)
     - 422.7 to 484.9 ps (62.2 ps)
   * - Global-route overflow, before and after repair
     - 5 and 18 gcells
     - 6 and 14 gcells
   * - Setup at SS, sign-off (base, ECO revision)
     - +10.2 and +1.8 ps
     - +7.3 and +2.9 ps
   * - Hold at FF, sign-off (base, ECO revision)
     - +3.6 and +3.5 ps
     - +3.3 and +3.3 ps
   * - Power at TT, ``workload`` (base, ECO revision)
     - 222.0 and 221.9 mW
     - 219.8 and 219.8 mW
   * - Final stage report, setup at SS (base)
     - −4.9 ps
     - +9.3 ps

Sign-off
--------

From ``signoff-8``::

    PASS  slack        36 of 36 items passed, 956 s
    PASS  power        4 of 4 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1316 s
    figures: ... power_mw=219.84 period_ns=1.111 setup_slack_ns=0.007329 hold_slack_ns=0.003276
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From ``signoff-eco-6``::

    PASS  frozen       7 of 7 items passed, 486 s
            note: placement: frozen.except allows 53 changes
    PASS  slack        36 of 36 items passed, 970 s
    figures: ... power_mw=219.79 period_ns=1.111 setup_slack_ns=0.00286 hold_slack_ns=0.003276
    SIGNOFF PASS wcb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    equivalence: exit 0 after 55 s
    SCAN PASS: 17 chains, 1662 shifts
    PASS 300 cells added, 0.039% of instances moved or removed

From the base's release run (``release-1.1``)::

    PASS  slack        36 of 36 items passed, 1252 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 17 chains, 1662 shifts
    XCHECK PASS
    FAIL clk register spread 62.2 ps is above 2 x 30 ps
    check_views: every view of wcb in build/wcb/views

From the ECO revision's release run (``release-1.1``)::

    PASS  frozen       7 of 7 items passed, 736 s
    PASS  slack        36 of 36 items passed, 1413 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=219.79 period_ns=1.111 setup_slack_ns=0.00286 hold_slack_ns=0.003276
    SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    equivalence: exit 0 after 49 s
    SCAN PASS: 17 chains, 1662 shifts
    PASS 300 cells added, 0.039% of instances moved or removed
    check_views: every view of wcb in build/wcb_eco/views

The ECO revision on the new base
--------------------------------

Both changes run with the scripts of release 1.0 on the new routed base. The
allocation hold's fold needed one change: the forced net ahead of the head
registers' clock gate now has two loads, and the OAI21 among them is folded
while the other load takes the forced gate. Without the setup stage the
change missed setup by 22.8 ps at the head registers' clock gate
(``change-4``). The hot-page lookup arrives there 36 ps later than on the
base of release 1.0, through the base's ten inverters from ``head_addr[4]``
and its lookup gates, which the base had no reason to make fast. Trials
``eco1`` to ``eco8`` (``change-5``) changed only the change's own cells or
sized base cells by placement estimates, which read that path 65 ps better
than its routed wires, and none did better than −20.9 ps. The setup stage
(``flow/change_setup.tcl``) repairs the changed design on extracted wires
after both changes. It added 83 cells, resized 52 and shifted 49, all listed
under ``[frozen]`` with their reason, and the head registers' clock gate
ends at +2.9 ps on OpenROAD's timer. A margin of 25 ps there added 196 cells,
over the 300 that the change may add.

A setup margin after the release
--------------------------------

The layout stages of release 1.1 repair setup to a margin of 0 ps
(``SETUP_MARGIN`` in ``flow/backend.mk``). Run ``margin-12`` built the base
again from commit ``6c9075a`` with ``make gds SETUP_MARGIN=12`` at 8 threads
(about 20 minutes) and ran ``signoff run signoff/wcb.toml --only slack,clocks``
on it, a partial run that signs nothing off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1``)
     - ``margin-12``
   * - Placed cells, final
     - 127,160
     - 126,154
   * - Cells named ``hold*``
     - 2,775
     - 2,844
   * - Setup at SS, sign-off (``func``)
     - +7.3 ps
     - +13.5 ps
   * - Hold at FF, sign-off
     - +3.3 ps
     - +3.7 ps
   * - Sign-off's ``clk`` skew figure
     - 59.3 ps
     - 56.9 ps
   * - ``clk`` registers at SS, routed (``check-clock``, route stage)
     - 422.7 to 484.9 ps
     - 422.7 to 484.9 ps
   * - ``clk`` registers at SS, final stage report
     - 422.7 to 484.8 ps
     - 429.0 to 488.8 ps
   * - Global-route overflow, before and after repair
     - 6 and 14 gcells
     - 7 and 12 gcells
   * - Final stage report, setup at SS
     - +9.3 ps
     - +14.0 ps

The tree and the routed clock are those of release 1.1, so ``check-clock``
still reads 62.2 ps; the hold stage's clock delay at late input registers
moves the final arrivals by 4 to 6 ps. Not run on ``margin-12``: the rest of
sign-off, power, and the project's own checks but ``check-clock``.

Run ``margin-12-eco`` then made both changes on that base with ``make
eco-synth eco-layout SETUP_MARGIN=12``. Before its setup stage the changed
design read −35.6 ps at SS; the stage resized 14 cells and moved 5, and the
final stage report reads +14.0 ps at SS and +3.7 ps hold at FF on OpenROAD's
timer, with 126,363 cells. ``check-eco-size`` passed: 211 cells added, 2
removed, 4 moved, 12 resized (0.005% of instances), against 300 added on the
release's base. ``signoff run signoff/wcb_eco.toml --only
slack,frozen,power`` on it read setup +12.9 ps at SS and hold +3.7 ps at FF
(slack 36 of 36) and 219.8 mW (power 4 of 4). ``frozen`` failed, as it must
until its except list is taken from this base: 5 of the changes are not
listed, and 49 listed names match no change::

    FAIL  frozen       5 of 7 items passed, 231 s
            fail placement: 5 changes: _134855_ (was 402.732 118.53 R180, is 402.678 118.53 R180), ...
            fail listed: 49 frozen.except names that match no change: remap43744, _107915_, ...
    figures: power_mw=219.81 period_ns=1.111 setup_slack_ns=0.012853 hold_slack_ns=0.003707
    SIGNOFF FAIL wcb_eco (not signed off): 2 passed; failed: frozen; ...

Not run on it: the rest of sign-off, equivalence and the scan shift. The margin is not in the flow of release 1.1, whose
release runs are those above; it is the first step for the ``setup_margin``
row.

Aims missed
-----------

- ``check-clock``: 62.2 ps against 60 ps. The tree stage's estimate does not
  hold after routing (``clock-tree.rst``), and the ``clock_spread`` row stays.
- Global-route overflow: 14 gcells after repair, one track each, which
  detailed routing completes without a marker. The ``groute_overflow`` row
  stays with the new figure.
- Setup of the base at SS: +7.3 ps against the aim of +10 ps. The worst ends
  are ``ln_data[424]`` from ``ln_ready`` (+7.3), ``ln_mask[58]`` (+8.4),
  ``probe_read_index[0]`` (+9.3) and an egress entry's clock gate (+9.5).
  Run ``setup-path-1`` read the worst path at SS: from ``ln_ready`` through
  twelve buffers and inverters of its fanout tree (about 310 ps) to an AND
  and an OAI21 ahead of ``u_egress.ln_data[424]``, whose clock arrives
  41.5 ps before that of the register that the port's budget refers to
  (``u_egress.gen_entry[2].line_data[470]``). That session read +8.9 ps on
  the flow's extraction, against sign-off's +7.3 ps on its own.
- Setup of the ECO revision at SS: +2.9 ps against the aim of +10 ps, at
  the head registers' clock gate.
- The tree stage's estimate and the routed insertion still differ by about
  40 ps on average.
- Found by the view probe (runs ``view-probe-1`` and ``view-probe-2``): the
  TT and FF views of both revisions give ``mq_ready`` a setup about 1 ps
  below the block's own, on the unsafe side, in the falling input's
  constraint; the cause was not found (``doc/integration.rst``).
  The SS views agree to 0.1 ps.

Not run: gate-level simulation of the layouts beyond what sign-off runs, and
any check at a corner that sign-off does not name.
