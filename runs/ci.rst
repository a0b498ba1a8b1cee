Wall time of the CI run
=======================

Run ``ci1``: ``make ci`` (``scripts/ci.sh``) on the RTL of run ``base``, with
the flow of run ``packer``, while other jobs ran on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - function (lock, design, bench, mutants)
     - fail: ``test=packed_repeat`` fails on the RTL as it stood, so the
       mutants stopped at their first run
     - 240 s
   * - flow (synthesis through placement, and its checks)
     - pass, WNS −73.4 ps
     - 196 s
   * - equivalence
     - fail: the candidate was refused, because repair had put a buffer on
       ``scan_out[16]``, which the scan-output filter did not take off
     - 5 s
   * - early sign-off on the placed DEF
     - pass (partial, as an early run is)
     - 557 s
   * - floorplan and scan targets
     - pass
     - 52 s
   * - bad inputs of both checks
     - pass
     - 1 s
   * - whole run
     - 4 passed, 2 failed
     - 1,051 s (17.5 min)

The filter now disconnects any cell pin on a scan output. The equivalence of
the same netlist then passed in 71 s, so a run with every step passing comes
to about 19 minutes, of which the early sign-off is half. The mutants were not
timed in full, because the bench did not pass. Their time adds to this once
it does, and may take the run past the 20 minutes aimed at.

Run ``ci3``
-----------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``81153c6``, with no other job on the machine but one placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - function (lock, design, bench, mutants)
     - pass: bench 16 of 16 items, mutants 2 of 2
     - 361 s
   * - flow (synthesis through placement, and its checks)
     - pass
     - 160 s
   * - equivalence
     - pass
     - 79 s
   * - early sign-off on the placed DEF
     - pass: placement, exceptions (3 items), constrained (19), sdc (23)
     - 554 s
   * - floorplan and scan targets
     - pass
     - 39 s
   * - scan shift, and its broken-chain copy
     - pass, and fails as intended
     - 12 s
   * - bad inputs of the floorplan and flow checks
     - pass
     - 1 s
   * - four-state reset check, and its copy without a reset
     - pass, and fails as intended
     - 2 s
   * - whole run
     - 10 passed, 0 failed
     - about 1,210 s (20 min)

The early sign-off is still the longest step, at nearly half of the run.

Run ``ci4``
-----------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``cdc0479``, beside a whole sign-off run on 6 cores. The function step
now includes coverage.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - function (lock, design, bench, coverage, mutants)
     - pass
     - 369 s
   * - flow (synthesis through placement, and its checks)
     - pass
     - 144 s
   * - equivalence
     - pass
     - 60 s
   * - early sign-off on the placed DEF
     - pass
     - 502 s
   * - floorplan and scan targets
     - pass
     - 43 s
   * - scan shift, and its broken-chain copy
     - pass, and fails as intended
     - 12 s
   * - bad inputs of every own check
     - pass
     - 2 s
   * - four-state reset check, and its copy without a reset
     - pass, and fails as intended
     - 2 s
   * - whole run
     - 10 passed, 0 failed
     - 1,132 s (19 min)

Runs ``ci6`` and ``ci7``
------------------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, each on a fresh clone:
``ci6`` of commit ``0a6b9e6`` beside a layout run, ``ci7`` of commit
``7d18eec`` with the machine otherwise idle. Both ended with 10 passed, 0
failed. ``ci6`` took 1,070 s (about 18 minutes). The steps of ``ci7``:
function 318 s, flow 160 s, equivalence 57 s, early sign-off 491 s, floorplan
39 s, scan shift and its bad input 10 s, bad inputs 2 s, four-state reset
check and its bad input 2 s; about 18 minutes in all. The commits after
``7d18eec`` change records and the README only.

Run ``ci8``
-----------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``e6ab9ab`` (the floorplan of ``route-8``), beside a whole sign-off
run. Its early sign-off was killed by hand after 461 s, together with that
sign-off run, and so counts as failed: 9 passed, 1 failed (function 319 s,
flow 104 s, equivalence 64 s, floorplan 40 s, scan shift and its bad input
13 s, bad inputs 3 s, four-state reset check and its bad input 2 s). The
early sign-off was then run alone on the same clone's placed DEF, with the
command of ``.ci/run`` and ``-j 3``, beside the next whole sign-off run: it
passed (lock, placement, exceptions 3 items, constrained 19, sdc 23) in
934 s. The commits after ``e6ab9ab`` change the stages after routing, which
CI does not run, and records.

Run ``ci9``
-----------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``c9fb369`` (the hold stage and the floorplan of ``route-8``), beside a
trial detailed route on 6 threads: 10 passed, 0 failed, in about 17 minutes
(function 324 s, flow 93 s, equivalence 57 s, early sign-off 507 s, floorplan
33 s, scan shift and its bad input 10 s, bad inputs 2 s, four-state reset
check and its bad input 2 s). The commits after ``c9fb369`` change records
and documents only.

Run ``ci10``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``9034ac1`` (synthesis and repair barred from the four RVT XOR and
XNOR cells that the FF libraries leave without an A to Y arc): 10 passed,
0 failed, in about 18 minutes (function 374 s, flow 151 s, equivalence 43 s,
early sign-off 462 s, floorplan 46 s, scan shift and its bad input 11 s, bad
inputs 2 s, four-state reset check and its bad input 3 s). Its placed DEF
holds none of those four cells, where the final DEF of ``route-9`` rebuilt
from ``bc29d10`` holds 2,023 lines that name them. The later commits change
the routed picture, its script and records.

Runs ``ci11`` and ``ci12``
--------------------------

``ci11`` ran ``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` on a
fresh clone of ``fb6a8d4`` with the egress change (``7e2ccdc``) on top. It
passed 10 of 10 in about 20 minutes (function 314 s, flow 179 s, equivalence
83 s, early sign-off 552 s). Its placement gave WNS −15.4 ps and TNS −24.9 ps
over 122,078 placed cells. ``ci12`` ran the same way on a fresh clone of
``da5c890``, where equivalence takes the reference's unknown values as free
and the hand-off view targets are in. It passed 10 of 10 in about 21 minutes
(function 452 s, with bench 16 of 16, coverage 6 of 6 items and mutants 2 of
2 items, flow 159 s, equivalence 58 s, early sign-off 517 s, floorplan 37 s,
scan shift and its bad input 8 s, bad inputs 2 s, four-state reset check and
its bad input 3 s). The commits after ``da5c890`` change documents and
records only.

Run ``ci13``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``1062d5d`` with an empty build folder: 16 passed, 0 failed, in 13 min
40 s of wall time. The steps: function 246 s (lock, design, bench, coverage
and mutants of ``wcb``), flow 48 s, equivalence 31 s, early sign-off 246 s,
floorplan 22 s, scan shift and its bad input 5 s, the ECO revision's sources
1 s, its lock, design and bench 88 s (16 of 16 items, ``store_gbps``
57.606), its synthesis 16 s and its early sign-off on that netlist 108 s,
bad inputs 4 s, the promotion proof and its bad input 3 s, and the four-state
reset check and its bad input 1 s. The commits after ``1062d5d`` change the
fence change's layout script, documents and records, which CI does not run.

Run ``ci14``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``945525c`` with an empty build folder: 16 passed, 0 failed, in 13 min
21 s of wall time, while sign-off run ``signoff-eco-5`` used 12 cores. The
steps: function 220 s, flow 57 s, equivalence 34 s, early sign-off 261 s,
floorplan 23 s, scan shift and its bad input 6 s, the ECO revision's sources
1 s, its lock, design and bench 72 s (16 of 16 items, ``store_gbps`` 57.606,
with the new ``fence_wait`` case), its synthesis 15 s and its early
sign-off 104 s, bad inputs 3 s, the promotion proof and its bad input 3 s,
and the four-state reset check under a second. The commits after
``945525c`` change the ``make signoff`` recipe, documents and records, which
CI does not run.

Run ``ci15``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``6b46721``, after the release run and with the arc reader's bad
input among the bad inputs: 16 passed, 0 failed, in 11 min 8 s of wall time
on an otherwise idle machine. The commits after ``6b46721`` change
documents, records and ``signoff/pending`` only.

Run ``ci16``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``c9d9edf``, which adds the ECO bench's ``hold_age_order`` case:
16 passed, 0 failed, in 11 min 21 s of wall time. The ECO revision's lock,
design and bench took 59 s. The commits after ``c9d9edf`` change documents,
records and ``signoff/pending`` only.

Run ``ci17``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``598ac78``, with the release 1.1 flow, the census's bad input among
the bad inputs and the bench locked with the limits: 16 passed, 0 failed, in
12 min 39 s of wall time, while a sign-off run and a layout stage shared the
machine.

Run ``ci18``
------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, on a fresh clone of
commit ``db41625`` on a replaced machine, whose build folders started empty:
16 passed, 0 failed, in 16 min 1 s of wall time, while the base's release run
(sign-off with 12 jobs) shared the machine. The steps: function 313 s, flow
90 s, equivalence 35 s, early sign-off 269 s, floorplan 24 s, scan shift and
its bad input 6 s, ECO sources, function, synthesis and early sign-off 215 s,
bad inputs 5 s, the promotion proof and the four-state check with their bad
inputs 4 s.

Run ``ci19``
------------

The same on a fresh clone of commit ``292a9aa``, with the view probe's target
in the flow, while the view probes ran beside it: 16 passed, 0 failed, in
14 min 49 s of wall time (function 240 s, flow 54 s, equivalence 29 s, early
sign-off 296 s, floorplan 27 s, ECO steps 227 s). The commits after
``292a9aa`` change the view probe, which CI does not run, and documents.

Run ``ci20``
------------

The same on a fresh clone of commit ``cc888df``, with the open item
``setup_margin`` in ``signoff/pending``, on an otherwise idle machine:
16 passed, 0 failed, in 14 min 8 s of wall time (function 245 s, flow 73 s,
equivalence 35 s, early sign-off 262 s, floorplan 24 s, ECO steps 196 s).

Run ``ci21``
------------

The same on a fresh clone of commit ``3ddede5``, with the repaired RTL, the
twelve workload runs and the new tests, while the base's sign-off (12 jobs)
shared the machine: 16 passed, 0 failed, in 24 min 52 s of wall time
(function 542 s, of which mutants took about 280 s, flow 105 s, equivalence
37 s, early sign-off 398 s, ECO function 218 s and ECO early sign-off 135 s).
The mutants step reported 28 of 30 and 20 of 20 caught, with survivors in
``wcb_store_buffer.sv`` (the one that ``make mutant-proof`` proves) and in
``wcb_regs.sv`` (bit 13 of ``rg_fill_timeout`` inverted).

Run ``ci22``
------------

The same on a fresh clone of commit ``bbae8af``, with ``fill_timeout`` in the
bench, while the ECO revision's sign-off shared the machine: 16 passed,
0 failed, in 22 min 41 s of wall time (function 495 s, flow 98 s, equivalence 36 s, early sign-off 342 s, ECO function 217 s and ECO early sign-off 121 s).

Run ``ci23``
------------

The same on a fresh clone of commit ``03bc21c``, with the records of both
sign-off runs, on an otherwise idle machine: 16 passed, 0 failed, in
21 min 20 s of wall time (function 416 s, flow 73 s, equivalence 35 s, early sign-off 340 s, ECO function 224 s and ECO early sign-off 136 s). The commits after it
change the README and this record.

Run ``ci24``
------------

The same on a fresh clone of commit ``a96c45b``, with the cold-stream and
flush repairs, ``flush_last_cycle`` and the rate checks of ``cold_stream``,
while the ECO revision's sign-off and then the base's shared the machine:
16 passed, 0 failed, in 20 min 26 s of wall time (function 417 s, flow 65 s,
equivalence 33 s, early sign-off 308 s, ECO function 205 s and ECO early
sign-off 139 s). The mutants step reported survivors only in
``wcb_store_buffer.sv`` (the one that ``make mutant-proof`` proves) and in
``wcb_regs.sv`` (bit 13 of ``rg_fill_timeout`` inverted).

Run ``ci25``
------------

The same on a fresh clone of commit ``485fddb``, main at the end of repair
round 2, on an otherwise idle machine: 16 passed, 0 failed, in 20 min 41 s
of wall time (function 414 s, flow 80 s, equivalence 36 s, early sign-off
319 s, ECO function 195 s and ECO early sign-off 139 s). The commit after it
changes only this record.

Run ``ci26``
------------

The same on a fresh clone of commit ``5c28393``, with the packer's slack
repair and the new part of ``cold_stream``, on an otherwise idle machine: 16
passed, 0 failed, in 19 min 50 s of wall time (function 413 s, flow 59 s,
equivalence 26 s, early sign-off 304 s, ECO function 197 s and ECO early
sign-off 136 s). The mutants step reported survivors only in
``wcb_store_buffer.sv`` and in ``wcb_regs.sv`` (bit 13 of
``rg_fill_timeout`` inverted). The commits after it change only the README
and run records.

Run ``ci27``
------------

The same on a fresh clone of commit ``3e2300d``, with the four repairs of
round 4 and the three new parts of ``cold_stream``, while the ECO revision's
layout ran beside it: 16 passed, 0 failed, in 14 min 44 s of wall time
(function 292 s, flow 52 s, equivalence 24 s, early sign-off 263 s, ECO
function 90 s and ECO early sign-off 116 s). The mutants step reported
survivors only in ``wcb_store_buffer.sv`` and in ``wcb_regs.sv`` (bit 13 of
``rg_fill_timeout`` inverted).

Run ``ci28``
------------

The same on a fresh clone of commit ``22b2e24``, main after both sign-offs
of round 4, on an otherwise idle machine: 16 passed, 0 failed, in 18 min 21 s
of wall time (function 341 s, flow 68 s, equivalence 35 s, early sign-off
341 s, ECO function 106 s and ECO early sign-off 143 s). The commit after it
changes only this record.
