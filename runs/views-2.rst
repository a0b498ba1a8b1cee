Hand-off views of route-10
==========================

Run ``views-2``: ``make views LAYOUT=/var/cache/route10 NUM_THREADS=4`` at
commit ``dbec37d``, on a copy of the final files of run ``route-10``, while
sign-off run ``signoff-6`` read the build folder. ``make check-views`` then
passed:

::

    pass wcb.gds: structure wcb, 271970206 bytes
    pass wcb.lef: MACRO wcb, 2027 pins
    pass wcb.v: module wcb
    pass wcb_ss.lib: cell wcb, 0.63 V, 100 C, 4016 arcs
    pass wcb_tt.lib: cell wcb, 0.7 V, 25 C, 4016 arcs
    pass wcb_ff.lib: cell wcb, 0.77 V, 0 C, 4016 arcs
    check_views: every view of wcb in /var/cache/route10/views

The block's own timing of the compared ports, from ``views_work/arcs_*.rpt``
(budget 0 at the pin, uncertainty included):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``st_valid`` setup
     - 139.1
     - 98.2
     - 72.0
   * - ``st_valid`` hold
     - 199.3
     - 166.9
     - 149.1
   * - ``ln_ready`` setup
     - 61.3
     - 60.7
     - 62.8
   * - ``clk`` to ``st_ready``, late
     - 697.8
     - 518.1
     - 414.0
   * - ``clk`` to ``ln_valid``, late
     - 659.3
     - 483.2
     - 384.2

On this layout the ``st_valid`` path ends at the enable of the store input's
clock gate rather than at the ``st_ready`` flop. The Liberty tables of these
views were not read back against the block, so the comparison of the
integration notes stays that of run ``views-1``. The SPEF of the three
corners is one extraction, since the kit has one set of RC rules. The layout
of ``route-10`` was later rebuilt from its ECO stage (``route-11``), and the
views were not built again from it.
