Equivalence of the placed netlist
=================================

Runs ``first`` and ``base``. The placed, scan-stitched netlist is proved
against a word-level reference of the RTL, with ``scan_en`` held at 0, both
clocks listed, the glitch rule off, the scan outputs taken off both designs,
and the synthesis stages as hints. Only exit 0 passes.

Cause
-----

Both runs ended without a verdict. The second one, on the netlist of run
``base`` with a 900 s budget, used up its budget without finding a relation
between the registers. Its diagnosis traced the first open points
(``ahb_rdata``) back to an open net of the reference. The findings of the
reference name three kinds of x: constants, indexes and memory reads. They
stand for values that the RTL leaves open, such as a choice that matches no
branch (the promotion controller's frame and flush selects) and reads of the
six-entry egress arrays whose index can pass the end (``wcb_egress.sv``, lines
99, 100 and 268 to 270). The tools' lines are kept with the tools (log
excerpts in ``tools/``).

The job asked the netlist to agree with the reference for every value of such
an x, which no synthesized netlist does, because synthesis takes these values
as free. The search therefore never found a relation between the registers.

Fix
---

The job now treats an x of the reference as a value that the netlist may
choose. The pass line says so. The cost is that a difference behind one of
those x is not seen. The reads past the end of the egress arrays are for the
RTL to remove.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - run ``first``, x of the reference fixed, 1,800 s budget
     - no verdict, exit 2
     - 1,549 s
   * - run ``base``, x of the reference fixed, 900 s budget
     - no verdict, exit 2
     - 893 s
   * - run ``base``, x of the reference free
     - equivalent, exit 0
     - 99 s for the make target, 93 s of it in the proof, 3.3 GB

The spare cells are in the netlist and need nothing of the job: their flops
drive nothing, and the proof pairs registers by behaviour.

In this record "x free" means that the netlist may choose the value of an
unknown of the reference, and "x fixed" that it must agree for every value.
The reads past the end of the egress arrays have since been removed from the
RTL, and the job now asks the netlist to agree for every value (see the
specification, RTL freeze). The promotion controller's frame and flush
selects named above load their registers only under an enable that requires
one of their arms, so their open arm is never taken.
