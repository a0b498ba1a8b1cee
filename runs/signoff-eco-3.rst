Whole sign-off of the ECO revision, change-2
============================================

Run ``signoff-eco-3``: ``signoff run signoff/wcb_eco.toml -j 12 --record
--out build/signoff/wcb_eco`` at commit ``bd43b35`` on the layout of run
``change-2`` (both late changes on the final database of ``route-11``), after
``make eco-layout``, ``make scan-shift-eco`` and ``make check-eco-size``, as
the ``signoff-eco`` target runs them. It took 2,959 s. ``make equivalence-eco NUM_THREADS=4`` followed and ended
``Verdict: EQUIVALENT (exit 0)`` after 91 s, with the reference's unknown
values free. The
patched sources are those of ``make eco-sources``, with the bench of both
changes.

Verdict
-------

::

    SIGNOFF OPEN wcb_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Slack
-----

::

    OPEN  slack        35 of 36 items passed, 1094 s
            fail setup/func/SS: -0.071631 ns (at least 0), u_store_buffer.head_addr[6]$_DFF_P_/QN to u_store_buffer.u_head_gate.u_icg/ENA; 46 of 55348 endpoints miss, by 1.22 ns in all

The allocation hold's term misses setup at SS at 46 endpoints, the worst by
71.6 ps, where the flow read 72.4 ps. The cause is in ``change-2.rst`` and
the design review's row DR-33. Every other slack item passes, among them hold
at FF (+3.6 ps in ``func``) and setup at TT and FF. The row
``wcb_eco:slack:setup/func/SS`` of ``signoff/pending`` carries the miss.

Other checks
------------

``frozen`` passed 7 of 7 items with the six exceptions of the configuration
(the three new registers on spare flops and the three shifted cells).
``equiv`` and ``rtl`` passed: the ECO netlist is equal to its synthesis and
to the patched RTL. ``electrical`` passed, with the port buffer of
``ahb_wdata[4]`` that ``signoff-eco-2`` had found missing. The bench passed
16 of 16 items (``store_gbps`` 57.606), gatesim 24 of 24, coverage and
mutants as for the base.

Not run
-------

``signoff run --release`` was not run on either revision, since both have
open items. The hand-off views of the ECO revision were not built from this
layout.
