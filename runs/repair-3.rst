Repair round 3
==============

The repair of the cold-stream rate in round 2 met the rate only with
promotion off. A sustained stream of full stores over whole new pages, with
every register at its reset value, was accepted at about 54 GB/s on both
revisions. The fault lies in the egress, which the two revisions share, so
the base was laid out again from synthesis (run ``repair-3``) and the late
changes were made again on its routed database (``repair-3-eco``). No script
or patch of an earlier ECO became unused, so none was retired.

Fault and repair
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Test
   * - Full stores to every line of one new page after another, at the
       reset settings, are accepted at 53.88 GB/s (commit ``69d3ba5``)
     - ``eg_line_slack`` was also high after a cycle in which the east line
       queue had no room. While single lines keep ``ln_`` busy in every
       cycle the queue is often full, so the packer took lines exactly when
       the east port had no cycle to spare. The promotions along the stream
       then hit those lines in the packer, closed each sector early and made
       it urgent, and its header beats took turns with queued lines. Slack
       is now an empty queue or a beat held by ``ln_ready``, and the
       specification's Packer section states that rule.
     - ``cold_stream``, new part over whole pages at reset settings
       (``cold_gbps`` 53.879 before, 57.606 after)

Runs of ``signoff run --only bench`` on the bench of commit ``8adec88``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Whole pages at reset settings
     - Verdict
   * - ``bench-before``
     - base of ``fdafddc``
     - 53.879 GB/s (18,706 stores in 20,000 cycles; 19,116 single, 976
       header, 1,648 sector line and 1,101 demoted beats)
     - fail, in ``cold_stream`` only
   * - ``bench-after``
     - with ``69d3ba5``
     - 57.606 GB/s (21,832 single beats, no sector, 1,057 demoted)
     - pass, 16 of 16 items
   * - ``eco-bench-before``
     - ECO revision of ``fdafddc``
     - 53.838 GB/s (18,692 stores)
     - fail, in ``cold_stream`` only
   * - ``eco-bench-after``
     - ECO revision with ``69d3ba5``
     - 57.606 GB/s (21,838 single beats, no sector, 1,055 demoted)
     - pass, 16 of 16 items

The other two parts of ``cold_stream`` gave 57.606 GB/s in all four runs.

Layout
------

Run ``repair-3`` is ``make gds`` at 8 threads on commit ``69d3ba5``, its
routed-database stage and those after it again at ``2cf2fc3``.
``repair-3-eco`` is ``make eco-synth eco-layout`` at 8 threads on that base.

After routing, setup at SS missed by 35.2 ps on the flow's timer, again on
the probe slot search into ``u_packer.probe_read_index``, whose capture
registers the tree clocks early. The routed-database stage asked for three
delay buffers on ``probe_read_index[2]``'s clock where the skew bound held
two, left the register without any, and ended at −21.2 ps. The stage now
gives such a register the buffers that fit and lets the repair after them
take the rest, which ended the stage at +7.9 ps with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``repair-2``
     - ``repair-3``
   * - Cells after synthesis
     - 97,130
     - 96,943
   * - Placed cells, after placement and final (base)
     - 121,687 and 126,845
     - 120,155 and 125,757
   * - Placed WNS at SS
     - +6.4 ps
     - −15.3 ps
   * - Setup at SS, global route and detailed route (flow's timer)
     - −40.1 and −25.5 ps
     - −98.4 and −35.2 ps
   * - Global-route overflow, before and after repair
     - 291 and 402 gcells
     - 32 and 29 gcells
   * - ``clk`` registers at SS, tree stage
     - 420.6 to 470.1 ps
     - 407.6 to 453.8 ps
   * - Clock buffers
     - 1,420
     - 1,766
   * - Final report, setup at SS and hold at FF (base)
     - +22.9 and +3.3 ps
     - +8.4 and +3.3 ps
   * - Final report, setup at SS and hold at FF (ECO revision)
     - +23.1 and +3.3 ps
     - +8.7 and +3.3 ps

The global router ran its extra passes to pass 82 of 200 and left 29 gcells
of overflow, every one with free tracks within the reserve. Detailed routing
completed both layouts without a marker.

ECO revision: the allocation hold adds 140 cells and folds the OA21
``_170774_`` at the data input of ``u_store_buffer.write_valid`` into an
AO221, the fence adds 34, and the setup stage adds 6 cells, resizes 167 and
moves 47. The ``[frozen]`` list now names ``_170774_`` and the 46 base cells
that legalization shifted, by at most 0.54 um. ``signoff run --only
frozen`` failed with the old list (run ``frozen-r3``, 47 changes not listed
and 31 stale names) and passes 7 of 7 with the new one (``frozen-r3b``).

Sign-off
--------

``signoff-12`` is ``make signoff-base`` at 8 threads in the checkout of
commit ``2cf2fc3`` on the layout of ``repair-3``, with ``--record``. The
checkout moved on to ``27519f9``, which changes only the ECO revision's
``[frozen]`` list, while it ran. Its verdict:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 276 s
   PASS  coverage     6 of 6 items passed, 354 s
   PASS  slack        36 of 36 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  clocks       16 of 16 items passed, 4132 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clk register spread 65.5 ps is above 2 x 30 ps

Setup at SS is +7.1 ps (``ln_ready`` to ``u_egress.ln_data[310]``), hold at
FF +3.3 ps, power 216.6 mW at TT, and the worst rail drops 1.37% (9.59 mV on
VSS). The port registers lie within 53.9 ps of the mean arrival at SS,
against a bound of 55.5 ps. The store rate is 57.603 to 57.606 GB/s over the
twelve seeds and 57.606 GB/s on each part of ``cold_stream``. Coverage is
1,196 of 1,196 lines and 452 of 452 branches, and the mutants are 28 of 30
and 20 of 20, the survivors being those of ``signoff-11``. Of the project's
own checks, ``check-clock`` fails on the routed stage's report (444.9 to
510.4 ps), and the scan shift (17 chains, 1,663 shifts), the four-state
check, the floorplan and cell checks and the views pass. ``make
report-scan-enable`` gives the ``scan_en`` tree 84.7 to 1,710.6 ps at SS,
1,769 cells of 2 to 21 stages.

``check-clock`` reads the report of the routed stage. The routed-database
stage after it delays the clocks of late registers within the port skew
bound, and the final report gives the ``clk`` registers 445.2 to 528.7 ps
(83.5 ps). In ``repair-2`` the two reports gave the same range.

``signoff-eco-9`` is ``make signoff-eco`` at 8 threads in the checkout of
commit ``27519f9`` on the layout of ``repair-3-eco``, with ``--record``. The
checkout moved on to ``5c28393``, which changes only records and the rows of
the open items, while it ran:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 309 s
   PASS  frozen       7 of 7 items passed, 583 s
   PASS  slack        36 of 36 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1851 s
   PASS  clocks       16 of 16 items passed, 3856 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS: 17 chains, 1663 shifts
   PASS 229 cells added, 0.037% of instances moved or removed

Setup at SS is +9.5 ps (``ln_ready`` to ``u_egress.ln_data[310]``), hold at
FF +3.3 ps, power 216.6 mW, and the worst rail drops 1.37%. The store rate is
57.603 to 57.606 GB/s over the twelve seeds and 57.606 GB/s on each part of
``cold_stream``. Coverage is 100% of 1,200 lines and 452 branches, and the
mutants are 28 of 30 and 20 of 20, the two survivors being those of the
base. ``make equivalence-eco`` gave EQUIVALENT in 44 s, and the views pass
``check-views``.

``make mutant-proof`` and ``make mutant-proof-eco`` were run again at commit
``5c28393`` at 4 threads: each gave EQUIVALENT in all three steps, the
netlist step after 103 s and 92 s.
