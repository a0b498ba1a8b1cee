Release 1.0
===========

Run ``release-1.0``: ``make signoff RELEASE=1 NUM_THREADS=8`` on a fresh clone
of the project with an empty build folder, for both revisions. The first
attempt, at commit ``de31543``, built every stage of the base to GDS, the
patched synthesis, both late changes, fill and GDS, ran the project's own
checks and built and checked the hand-off views of both revisions, in 40
minutes. Its two sign-off commands stopped at once with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``, because the recipe gave ``--record`` beside ``--release``. Commit
``8eae4e6`` gives ``--record`` only outside a release, and the same command
ran again in the same clone at that commit. Make found every built file up to
date, so the second attempt ran the two release runs of the sign-off command,
the own checks and the view checks on the layouts of the first.

The rebuilt layouts equal those that the earlier runs judged: the base's
final DEF is byte for byte that of ``route-11`` (``signoff-7``), and the ECO
revision's final DEF and patched synthesis are those of ``change-3``
(``signoff-eco-4`` and ``signoff-eco-5``).

Verdicts
--------

::

    SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs were release runs (``"release": true`` in each ``report.json``), so
the release bars held: nothing under ``signoff/pending`` fails in either, and
``record`` compared every main figure with ``runs/signoff.csv`` (18 of 18
items for each revision). The rows of ``signoff/pending`` for the global route's
overflow and the clock spread are the project's own, which the sign-off
command does not judge.

Base, ``wcb``
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, TT, FF (``func``, ps)
     - +10.2, +91.3, +100.9
   * - Hold at SS, TT, FF (``func``, ps)
     - +16.6, +14.5, +3.6
   * - Setup at SS (``shift``, ps)
     - +681.9
   * - Port registers' clock skew (ps)
     - 39.8
   * - Power at TT, ``workload`` (mW)
     - 222.0, of which the SRAMs' configured power 185.6
   * - Static IR drop, worst rail
     - 1.46% (10.2 mV)
   * - Mutants
     - 29 of 30 and 20 of 20
   * - Coverage
     - 100% of lines and branches
   * - DRC
     - 0 judged, on 219 of 1,092 windows

::

    PASS  slack        36 of 36 items passed, 1345 s
    PASS  drc          3 of 3 items passed, 1617 s
    PASS  routing      5 of 5 items passed, 2053 s
    PASS  clocks       16 of 16 items passed, 3159 s
    PASS  record       18 of 18 items passed, 0 s

The project's own checks on the base, in the first attempt and again in the
second: ``check-floorplan`` (45.86% utilization), ``scan-shift-final`` (17
chains, 1,662 shifts), ``xcheck``, ``check-cells`` (134,079 cells, 13.4%
SLVT) and ``check-views`` pass. ``check-clock`` fails as listed in
``signoff/pending``:

::

    FAIL clk register spread 62.5 ps is above 2 x 30 ps

ECO revision, ``wcb_eco``
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, TT, FF (``func``, ps)
     - +1.8, +90.2, +99.9
   * - Hold at SS, TT, FF (``func``, ps)
     - +16.6, +14.5, +3.5
   * - Setup at SS (``shift``, ps)
     - +681.9
   * - Port registers' clock skew (ps)
     - 39.8
   * - Power at TT, ``workload`` (mW)
     - 221.9, of which the SRAMs' configured power 185.6
   * - Static IR drop, worst rail
     - 1.46% (10.2 mV)
   * - Bench
     - 16 of 16 items, ``store_gbps`` 57.606 with the hold
   * - Mutants
     - 29 of 30 and 19 of 20
   * - Coverage
     - 100% of lines and branches

::

    PASS  frozen       7 of 7 items passed, 511 s
            note: clock_tree: frozen.except allows 6 changes
            note: placement: frozen.except allows 8 changes
    PASS  slack        36 of 36 items passed, 931 s
    PASS  drc          3 of 3 items passed, 1403 s
    PASS  routing      5 of 5 items passed, 2060 s
    PASS  record       18 of 18 items passed, 0 s

The worst setup path at SS ends at ``u_store_buffer.chosen_index[0]``, a
path of the base through the chosen entry's hold gate, which the change adds
ahead of each chosen entry register. The project's own checks on the ECO
revision pass: ``make equivalence-eco`` (EQUIVALENT, 32 s in the second
attempt, 52 s in the first), ``scan-shift-eco`` (17 chains, 1,662 shifts),
``check-eco-size`` (223 cells added, 0.004% of instances moved or removed)
and ``check-views``.

Two mutants of the patched RTL survive the ECO bench, both also in
``signoff-eco-3``. Mutant 0 is the base's survivor, which ``make
mutant-proof`` proves equivalent on the base's RTL; it was not proved on the
patched RTL. Mutant 104 is a control mutant that the base's bench kills:

::

    note: survivor 104 (control): .../wcb_eco/src/rtl/wcb_store_buffer.sv:489: u_store_buffer.chosen_onehot[39] stuck at 1 in 'chosen_onehot[i] | chosen_onehot[j]', in the logic of u_store_buffer.g_age_row[9].g_age_column[39].first_older

With the allocation hold a cold store needs four free entries, so the last
store-buffer entries are reached only by the stores that the hold lets
through. By that reasoning, which no trace has confirmed, the ECO bench
never sets the age order of entries 9 and 39 while both hold lines. The
mutant stood as a miss of the release, within the bar of 70% for control
mutants.

After the release, commit ``c9d9edf`` adds the case ``hold_age_order`` to the
ECO bench: with the east port held, partial cold lines fill 37 entries, and
partial stores to clean lines of a hot page take entries 37 to 39 through the
hold; released, eviction must free exactly the oldest lines. Sign-off run
``m104`` (``--only lock,design,bench,mutants`` on the patched sources) then
passed the bench (16 of 16 items) and caught mutant 104 with that run, 49 of
50 caught, mutant 0 the only survivor. With the mutant planted by hand, the
age matrix holds a loop, eviction stops at an occupancy of 31 and the run
fails. The release's own bench is that of ``8eae4e6``, without this case.

Hand-off views
--------------

``make views`` and ``make views LAYOUT=build/wcb_eco`` built every view of
both revisions in the first attempt, and ``check-views`` passed on both
folders in each attempt. Their sizes and the comparison of the Liberty views
with the block's own timing are in the integration notes (``doc/integration.rst``,
sections "Views" and "Timing views against the block"), read from these
views with ``scripts/view_arcs.py``.

Not run or not met
------------------

* ``check-clock`` fails on the base, and therefore on the ECO revision,
  whose clock tree is the base's (62.5 ps against 60 ps).
* The global route of the base overflows by one track in 18 gcells after
  repair, which detailed routing completed without a marker.
* The DRC deck ran on 219 of the die's 1,092 windows, as the sign-off
  command draws them, and 167,677 markers in 14 rules that stock blocks also
  break were not judged.
* Every timing, power and drop figure through the SRAMs rests on their
  typical-only views and is an estimate.
* CI ran on ``945525c`` (``ci14``) and again after the release, as recorded
  in ``ci.rst``.
