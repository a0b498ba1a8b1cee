First synthesis and placement of the full RTL
=============================================

Run ``first``: the whole RTL at ``SB_ENTRIES`` = 64, taken through synthesis,
floorplan, global placement with scan stitching, the trial global route and
the equivalence of the placed netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 117,027 cells, 32,176 of them registers, 48,491.6 um2 with the macros
   * - floorplan
     - core 112,844 um2, 45.85% utilization
   * - placement
     - 137,705 cells, 21,864 um2, WNS −79.1 ps, TNS −33,702.6 ps, 806
       failing endpoints, 9.8% SLVT
   * - trial global route
     - 23,914 overflow (M6 14,902, M4 4,680, M2 3,773), WNS −338.8 ps
   * - equivalence
     - no verdict, exit 2 after 1,549 s of an 1,800 s budget

The placement report of the run::

    wns_ps -79.1
    tns_ps -33702.6
    failing_endpoints 806
    placed_cells 137705
    cell_area_um2 21864.2

The tools' own lines for this run are kept with the tools (log excerpts in
``tools/``).

Diagnosis
---------

The design is 2.3 times the planned 50,000 cells. The worst setup paths run
from the ``ln_ready`` input to the egress output registers, whose enables it
fans out to. The overflow lies between x = 200 and 300 um, over the middle
bank pairs, in the band above them and in the 2 um die margin under the south
row. The equivalence job is taken up in the record of the equivalence.

What followed
-------------

The RTL is being cut down (``SB_ENTRIES`` = 40, narrower queues and ports
driven by fewer loads). The layout was rerun on the committed RTL to find the
cause of the overflow (run ``base``).
