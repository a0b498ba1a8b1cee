Repair round 4
==============

Round 3 met the store rate on a stream of full stores over whole new pages,
but streams in which some stores rewrite the line stored just before them
still missed it on both revisions, through four causes in RTL that the
revisions share. The base was laid out again from synthesis (run
``repair-4``) and both late changes were made again on its routed database
(``repair-4-eco``). No script or patch of an earlier ECO became unused, so
none was retired. The two ECO RTL patches took the new context of the lines
around them and change nothing else.

Faults and repairs
------------------

The stream: every register at its reset value, a full store offered in every
cycle, and store *m* with *m* mod *k* = *k* − 1 a second full store to the line
of store *m* − 1, while the others write the lines of one new page after
another. The rate is taken over 20,000 cycles from 4,000 cycles in.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Fault
     - Cause and repair
     - Test
   * - One store in 32 merging: 56.842 GB/s on the base, 56.877 on the ECO
       revision (40 entries)
     - A rewrite allocates no entry, so eviction skips a cycle and the east
       line queue is empty for one cycle. ``eg_line_slack`` counted that as
       slack, so the packer took lines of pages that were promoted soon
       after. Each promotion's slot-CAM query closed the sector early and
       made it urgent, and its eight header beats took port cycles from the
       queue. Slack is now a queue that has stayed empty for eight cycles
       running (``SLACK_RUN``, as long as a header takes), or a held beat as
       before.
     - ``cold_stream``, one store in 32 merging
   * - One store in 2 merging: 57.416 GB/s on the base, 51.200 on the ECO
       revision
     - A promotion that waits for its victim's demotion counted its page as
       promoting from its start, so the page's full lines could not leave
       and filled the store buffer. They now leave east alone in age order
       until the move starts (``pm_sb_move``), and wait for it from then.
     - ``cold_stream``, one store in 2 and in 4 merging
   * - The same stream once the first repair is in: 57.125 GB/s on the base
     - During the move, full stores to the promoting page went to banks in
       which a move waited for its fill, so the second store to a line waited
       for the bank. Until the move ends, a full store to a line that is
       clean in the frame now takes an entry and reaches the frame with the
       move. Stores to dirty lines still go to the bank.
     - ``cold_stream``, one store in 2 merging
   * - One store in 4 merging: 57.272 GB/s on the base, 56.554 on the ECO
       revision; 57.588 on the base once the repairs above are in
     - While a victim was demoted, its reads took east places that the store
       buffer needed, so the port had more than one line a cycle to carry.
       Outside a flush a demotion read now takes a place only after a cycle
       in which the store buffer took none (``eg_demote_ready``). A flush
       still demotes at the full rate, so later stores cannot hold it.
     - ``cold_stream``, one store in 4 merging

The specification's store decision, eviction table and pick order, the
promotion's page state, the demotion's east reservation and the packer's
slack state the new rules, and ``doc/units.rst`` their signals.

Each repair was left out once in a scratch copy of the RTL with the bench of
commit ``28985ce``, run as the sign-off's bench runs it (seed-7 run only):
without the second, one store in 2 merging gave 55.768 GB/s on the base and
53.547 on the ECO revision; without the third, 57.125 and 57.228; without the
fourth, one store in 4 merging gave 57.588 on the base with 40 entries. With
all four every part gives 57.606 GB/s.

Runs of ``signoff run --only bench`` on the bench of commit ``28985ce``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - One store in 2, 4 and 32 merging
     - Verdict
   * - ``sig-bench-after``
     - base of ``78548c4``
     - 57.416, 57.272 and 56.842 GB/s (66, 116 and 265 cycles with
       ``st_ready`` low)
     - fail, in ``cold_stream`` only
   * - ``sig-eco-after``
     - ECO revision of ``78548c4``
     - 51.200, 56.554 and 56.877 GB/s (2,224, 365 and 253 cycles)
     - fail, in ``cold_stream`` only
   * - ``sig-r4-base``
     - base of ``a3c5d09``
     - 57.606 GB/s each
     - pass, 16 of 16 items; coverage and mutants pass
   * - ``sig-r4-eco``
     - ECO revision of ``a3c5d09``
     - 57.606 GB/s each
     - pass, 16 of 16 items

The first two were named for the bench change, which they ran on the
unrepaired RTL. The other three parts of ``cold_stream`` gave 57.606 GB/s in
all four. With ``SB_ENTRIES`` at 64 in a copy of the sources, the unrepaired
RTL gave 57.300, 57.571 and 57.606 GB/s on the base and 57.537, 57.583 and
57.606 on the ECO revision, and the RTL of ``a3c5d09`` gives 57.606 GB/s on
every part of both. At 64 entries the twelve base runs pass, and on the ECO
revision eleven pass. The ``registers`` run fails there on ``CTRL`` bit 4,
because that copy ran the base bench, which the ECO bench patch was not
applied to.

Layout
------

Run ``repair-4`` is ``make gds`` at 8 threads on commit ``a3c5d09``, with the
hold stage and those after it again at ``9f5e4de``. ``repair-4-eco`` is
``make eco-synth eco-layout`` at 4 threads on that base.

At ``a3c5d09`` the final report gave hold at FF −1.9 ps at one end, the
``hclk`` scan path from ``u_regs.fill_timeout[0]`` into
``u_regs.config_shadow[20]``. The hold stage had left no end under its 3 ps
margin, but its own buffers and their wires moved that end below it. The
stage now runs a second time on its own routed result (``hold_again``),
which delayed that one input, and the final report reads +3.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``repair-3``
     - ``repair-4``
   * - Cells after synthesis
     - 96,943
     - 96,972
   * - Placed cells, after placement and final (base)
     - 120,155 and 125,757
     - 121,807 and 128,933
   * - Placed WNS at SS
     - −15.3 ps
     - −29.6 ps (``ln_mask[8]``)
   * - Global-route overflow, before and after repair
     - 32 and 29 gcells
     - 113 and 114 gcells
   * - ``clk`` registers at SS, tree stage
     - 407.6 to 453.8 ps
     - 407.6 to 458.6 ps
   * - ``clk`` registers at SS, routed stage and final report
     - 444.9 to 510.4 and 445.2 to 528.7 ps
     - 438.6 to 506.3 and 438.6 to 521.2 ps
   * - Clock buffers
     - 1,766
     - 1,920
   * - Final report, setup at SS and hold at FF (base)
     - +8.4 and +3.3 ps
     - +18.4 and +3.1 ps
   * - Final report, setup at SS and hold at FF (ECO revision)
     - +8.7 and +3.3 ps
     - +18.3 and +3.1 ps

After its extra passes the global router's log reports 118 gcell edges over
their adjusted capacity, by 118 tracks in all and each with free tracks
within the reserve, and its report 114 gcells of overflow. Detailed routing
completed both layouts without a marker. The cause of the rise from 29 gcells
was not looked for.

ECO revision: at ``9f5e4de`` the allocation hold added 140 cells, the fence
36, the setup stage on extracted wires resized 8 cells and the hold stage
added one buffer. The fence gates the next value of
``u_promotion.pm_promoting`` beside that flop, and legalization moved it by
0.16 um, the only base cell that moved. ``signoff run --only frozen`` failed
with the list of round 3 (run ``frozen-r4``, that change not listed and 47
stale names) and passed 7 of 7 with the new list (``frozen-r4b``).

Sign-off of that layout (run ``signoff-eco-10``) failed its ``rtl`` check:
136 of 25,331 registers' next states differed from the patched RTL, among
them ``u_store_buffer.chosen_index``. The allocation hold gates the chosen
entry with the hot-page lookup ``hp_sd_hot``, which synthesis leaves without a
name, and ``scripts/eco_points.py`` finds it by simulating the base netlist
on random register values. Where synthesis folded the lookup into
``to_bank_line``, it copies the gates between that net and ``head_full`` with
``head_full`` tied to 1. Since the third repair, ``to_bank_line`` also holds
``head_promoting``, and no random pattern put the head store on the
promoting page, so the net taken carried ``hp_sd_hot & (hp_sd_dirty |
!head_promoting)``. The run was stopped. At ``3e2300d`` an eighth of the
patterns put the head store on the promoting page, the copy holds
``pm_promoting`` at 0 as well (through an inverter from the spare tie net),
and ``repair-4-eco`` was made again: the allocation hold adds 145 cells, the
fence 36, the setup stage 2 and resizes 8, and the hold stage 3 buffers.
``make equivalence-eco`` gives EQUIVALENT in 47 s. The setup stage now also
resizes the hold buffer ``hold70797``, which legalization shifts by
0.05 um, so the ``[frozen]`` list names it beside ``pm_promoting``
(``75303e3``, read from the placement of the stopped run ``frozen-r4c``).

Sign-off
--------

``signoff-13`` is ``make signoff-base`` at 8 threads in the checkout of
commit ``9f5e4de`` on the layout of ``repair-4``, with ``--record``. The
checkout moved on to ``a56ee07`` and ``8a61a63``, which change only the ECO
revision's ``[frozen]`` list and records, while it ran. Its verdict:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     6 of 6 items passed, 216 s
   PASS  slack        36 of 36 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1273 s
   PASS  clocks       16 of 16 items passed, 2975 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clk register spread 67.7 ps is above 2 x 30 ps

Setup at SS is +18.7 ps (``ln_ready`` to ``u_egress.ln_data[48]``), hold at
FF +3.1 ps (a scan path into ``u_egress.ln_mask[26]``), power 216.5 mW at TT,
and the worst rail drops 1.37% (9.60 mV on VSS). The port registers lie
within 30.9 ps of the mean arrival at SS, against a bound of 55.5 ps. The
store rate is 57.603 to 57.606 GB/s over the twelve seeds and 57.606 GB/s on
each of the six parts of ``cold_stream``. Coverage is 1,204 of 1,204 lines and
455 of 455 branches, and the mutants are 28 of 30 and 20 of 20, with the
survivors of ``signoff-12``. Of the project's own checks, ``check-clock``
fails on the routed stage's report (438.6 to 506.3 ps), and the scan shift
(17 chains, 1,663 shifts), the four-state check, the floorplan and cell
checks and the views pass. ``make report-scan-enable`` gives the ``scan_en``
tree 116.6 to 2,292.3 ps at SS, 1,849 cells of 2 to 29 stages. The final
report gives the ``clk`` registers 438.6 to 521.2 ps (82.6 ps), which
``check-clock`` does not read.

``signoff-eco-11`` is ``make signoff-eco`` at 8 threads in the checkout of
commit ``75303e3`` on the layout of ``repair-4-eco`` as made at ``3e2300d``,
with ``--record``. The checkout moved on to ``8bcd30e``, which changes only
records, while it ran:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 190 s
   PASS  frozen       7 of 7 items passed, 528 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  slack        36 of 36 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  clocks       16 of 16 items passed, 3448 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS: 17 chains, 1664 shifts
   PASS 226 cells added, 0.003% of instances moved or removed

Setup at SS is +17.8 ps (``ln_ready`` to ``u_egress.ln_data[48]``), hold at
FF +3.1 ps, power 216.8 mW, and the worst rail drops 1.37% (9.61 mV). The
port registers lie within 32.4 ps of the mean arrival at SS. The store rate
is 57.603 to 57.606 GB/s over the twelve seeds and 57.606 GB/s on each part of
``cold_stream``. Coverage is 100% of 1,208 lines and 455 branches, and the
mutants are 28 of 30 and 20 of 20, the two survivors being those of the base.
``make equivalence-eco`` gave EQUIVALENT in 60 s, and the views pass
``check-views``.

``make mutant-proof`` and ``make mutant-proof-eco`` were run at commit
``a56ee07`` at 4 threads on the store buffer of ``a3c5d09``: each gave
EQUIVALENT in all three steps, the netlist step after 80 s and 79 s.

Not checked
-----------

* The repairs were judged on the streams of ``cold_stream`` and the other
  runs of the bench only. A stream that leaves the east line queue idle in
  runs of eight cycles or more still lets the packer open a sector, which a
  promotion can then close early and make urgent. No stream run here showed a
  rate loss from it.
* Outside a flush, a stream that makes the store buffer reserve an east place
  in every cycle holds a demotion, and with it the promotion, for as long as
  it lasts. That costs no store rate, and the promotion queue drops further
  requests meanwhile. No test measures how long a promotion waits.
* The base's hold stage now runs twice. The ECO revision's hold stage runs
  once, and its final report read +3.1 ps at FF, so no second pass was added
  there.
* The rise of the global-route overflow from 29 to 114 gcells was not
  looked into.
