Repair round 2
==============

Two faults of the first round were left out of the layout of run
``repair-1``: the store rate of a stream of new cold lines, whose repair was
finished in simulation after that layout had been built, and a flush written
in the very cycle in which a running flush ends. Both lie in RTL that the two
revisions share. They were merged at commit ``a53a7d1``, and both revisions
were laid out again from synthesis as in the first round. No script or patch
of an earlier ECO became unused, so none was retired.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Tests
   * - A stream of full stores to new lines of new cold pages is accepted at
       53.6 GB/s (commit ``c359812``)
     - The packer took every full cold line that it could, each sector adds
       eight header beats, and sector beats and single lines took turns at
       the ``ln_`` register, so the stream cost more than one east beat a
       store. The packer now takes a line without a packed copy only while
       the east port has slack (``eg_line_slack``, a flop of the egress), the
       egress takes a queued line before a sector beat unless something
       waits for the sector (``pk_eg_urgent``), and a page-query hit asks for
       the close of the open sector.
     - ``cold_stream`` (``cold_gbps`` 53.562 before, 57.606 after)
   * - A flush written in the last cycle of a running flush is dropped
       (``5829cdd``)
     - The cycle that ended the flush cleared ``flush_busy`` after the write
       of the same cycle had set it. The flush now does not end in a cycle
       with ``rg_flush_start``, so the write runs it again.
     - ``flush_last_cycle`` (fails at ``00a0931`` in the 4 of 30 trials that
       hit the last cycle, passes after the repair)

The bench of commit ``cdc02e5`` on the RTL of commit ``00a0931`` (run
``bench-oldrtl``, a scratch copy with only ``rtl/`` taken back) fails in two
runs: ``cold_stream`` with 54.495 GB/s on random masks and 53.602 on full
lines, and ``flush_last_cycle`` with ``CTRL.flush`` reading 0 while a line
stored before the last flush write has not left.

Bench of commit ``f9be681`` (``signoff run --only bench``, run
``bench-flc``), 16 of 16 items on the base: ``bench_store_gbps`` 57.606,
``bench_cold_gbps`` 57.606 and ``store_gbps`` 57.603 to 57.606 over the
twelve seeds. The ECO revision's bench at ``a53a7d1`` (run ``bench-l22e``)
gave the same figures.

Layout
------

Run ``repair-2`` is ``make gds`` at 8 threads on commit ``2df150a``. Its
stages up to detailed routing were run at ``a53a7d1``, whose layout inputs
are the same, and the routed-database stage and those after it at
``2df150a``. ``repair-2-eco`` is ``make eco-synth eco-layout`` on that base.

After routing, setup at SS missed by 16.0 ps on three paths, all from the
probe slot search into ``u_packer.probe_read_index``. In the worst path the
launch clock arrives at 530.9 ps and the capture clock at 412.0 ps (its
early arrival with the OCV derate), and the capture registers' own paths had
580 ps or more in hand, so the skew could be moved there. The data path was 969 ps, 28 ps
longer than in ``repair-1``, through a chain of six buffers that repair had
strung on the search's select. The routed-database stage already delayed the
clocks of registers that an input reached late. It now does the same for any
register at the end of a failing path, and a register on a path from another
register is delayed no later than the latest register arrival less 5 ps, so
the spread does not grow. Two delay buffers on each of the three clocks gave
+22.3 ps at that stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``repair-1``
     - ``repair-2``
   * - Cells after synthesis
     - 96,777
     - 97,130
   * - Placed cells, after placement and final (base)
     - 121,177 and 127,571
     - 121,687 and 126,845
   * - Placed WNS at SS
     - −22.3 ps
     - +6.4 ps
   * - Setup at SS, global route and detailed route (flow's timer)
     - −2.7 and +14.6 ps
     - −40.1 and −25.5 ps
   * - Global-route overflow, before and after repair
     - 7 and 10 gcells
     - 291 and 402 gcells
   * - ``clk`` registers at SS, tree stage
     - 413.7 to 456.1 ps
     - 420.6 to 470.1 ps
   * - ``clk`` registers at SS, routed
     - 471.8 to 539.1 ps (67.3 ps)
     - 463.5 to 533.6 ps (70.1 ps)
   * - Clock buffers
     - 1,747
     - 1,420
   * - Final report, setup at SS and hold at FF (base)
     - +25.7 and +3.6 ps
     - +22.9 and +3.3 ps
   * - Final report, setup at SS and hold at FF (ECO revision)
     - +26.5 and +3.6 ps
     - +23.1 and +3.3 ps

The global router ended its extra passes at pass 26 of 200 with 335 tracks
of overflow on 332 edges, every one of them with free tracks within the
reserve, while the overflow was still falling; in ``repair-1`` it went on to
pass 81 and 7 tracks. Why it stopped there was not found. Detailed routing
completed both layouts without a marker.

ECO revision: the allocation hold adds 150 cells and folds the OAI21
``remap38313`` into two AOI221 cells, the fence adds 34 and takes three
spare flops, and the setup stage resizes 78 cells and moves 33. The
``[frozen]`` list now names ``remap38313`` and the 30 base cells that were
resized in place or shifted by a few sites; ``signoff run --only frozen``
(run ``frozen-r2b``) passes 7 of 7.

Sign-off
--------

``signoff-10`` is ``make signoff-base`` at 8 threads in the checkout of
commit ``2df150a`` on the layout of ``repair-2``, with ``--record``. The
bench, coverage, mutants and gate-level runs had finished before the
checkout moved on to ``f9be681``, which changes only the bench, the ECO
revision's patches and its ``[frozen]`` list. Its verdict:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 253 s
   PASS  slack        36 of 36 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1871 s
   PASS  routing      5 of 5 items passed, 2439 s
   PASS  exceptions   3 of 3 items passed, 3981 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail pending/bench_min_store_gbps: nothing fails under the pending row wcb:goals:bench_min_store_gbps: remove the row
           fail pending/bench_min_cold_gbps: nothing fails under the pending row wcb:goals:bench_min_cold_gbps: remove the row
   SIGNOFF FAIL wcb (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every goal was met: the store-rate rows of the open items still stood, and
the sign-off command fails a row under which nothing fails. The rows were
removed at commit ``7510926``. Setup at SS is +20.1 ps (``mq_ready`` to
``u_egress.eg_miss_ready``), hold at FF +3.3 ps, power 216.4 mW at TT, and
the worst rail drops 1.34% (9.36 mV on VSS). Coverage is 1,197 of 1,197
lines and 452 of 452 branches. Of the project's own checks, ``check-clock``
fails (70.1 ps against 60), and the scan shift (17 chains, 1,663 shifts),
the four-state check, the floorplan and cell checks and the views pass.
``make report-scan-enable`` gives the ``scan_en`` tree 105.7 to 2,177.0 ps
at SS and 51.1 to 1,068.8 ps at FF, 1,790 cells of 2 to 24 stages.

The mutants left three survivors: the two of ``signoff-9`` (the store
buffer's, which ``make mutant-proof`` proves equivalent, and bit 13 of
``rg_fill_timeout`` inverted) and mutant 99 of the control draw, the slot
search compare of slot 64 in ``wcb_packer.sv`` stuck at 1. With that
compare stuck, every slot search hits while slot 64 holds a line, so full
lines are packed whatever the east port's slack. Data stays correct, and no
test measured the rate with a sector open.

``signoff-eco-8`` is ``make signoff-eco`` at 8 threads in the checkout of
commit ``7510926``, whose bench is that of ``f9be681``, on the layout of
``repair-2-eco``, with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 305 s
   PASS  frozen       7 of 7 items passed, 567 s
   PASS  slack        36 of 36 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1611 s
   PASS  exceptions   3 of 3 items passed, 4090 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS: 17 chains, 1663 shifts
   PASS 233 cells added, 0.025% of instances moved or removed

Setup at SS is +23.0 ps, hold at FF +3.3 ps, power 216.5 mW, and the worst
rail drops 1.34%. The store rate is 57.603 to 57.606 GB/s over the twelve
seeds and 57.606 on the cold stream, so the allocation hold no longer holds
a store in any run. Coverage is 100% of lines and branches, and the mutants
are 28 of 30 and 20 of 20, the two survivors being those of the base.
``make equivalence-eco`` gave EQUIVALENT in 44 s, and the views pass
``check-views``. The rate checks of ``cold_stream`` came after this run, at
commit ``f3fdcbf``, and the ECO revision's bench with them passes 12 of 12
runs (46.0 s of simulation).

``make mutant-proof`` and ``make mutant-proof-eco`` were run again on main
at commit ``cdc02e5`` at 4 threads: each gave EQUIVALENT in all three steps,
the netlist step after 92 s and 97 s.

``signoff-11`` is ``make signoff-base`` at 8 threads in the checkout of
commit ``a96c45b`` (main's ``cdc02e5`` from its fifth minute, which changes
only the README and run records), on the same layout, with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 217 s
   PASS  slack        36 of 36 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 1758 s
   PASS  routing      5 of 5 items passed, 2966 s
   PASS  exceptions   3 of 3 items passed, 4141 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clk register spread 70.1 ps is above 2 x 30 ps

Its figures on the layout equal those of ``signoff-10``. The mutants are now
28 of 30 and 20 of 20: mutant 99 is caught by the rate checks of
``cold_stream``, and the two survivors are those of ``signoff-9``. The twelve
runs took 36.2 s of simulation. Of the project's own checks, ``check-clock``
fails as before, and the scan shift, the four-state check, the floorplan and
cell checks and the views pass.
