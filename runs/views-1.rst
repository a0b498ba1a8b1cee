Hand-off views of route-9
=========================

Run ``views-1``: ``make -j2 views NUM_THREADS=2`` at commit ``ffb0050``, on a
copy of the base layout that ``make gds`` had built before commit ``600416d``.
That layout gives the figures of ``route-9`` (133,042 routed cells, the same
clock arrivals, hold +2.9 ps at FF on OpenROAD's extraction). Because the
flow's settings changed in ``600416d``, the final files were passed to make
as old (``-o``), so that it wrote the views without building the layout again.
``make check-views`` then passed:

::

    pass wcb.gds: structure wcb, 262072732 bytes
    pass wcb.lef: MACRO wcb, 2027 pins
    pass wcb_ss.lib: cell wcb, 0.63 V, 100 C, 4016 arcs
    pass wcb_tt.lib: cell wcb, 0.7 V, 25 C, 4016 arcs
    pass wcb_ff.lib: cell wcb, 0.77 V, 0 C, 4016 arcs
    check_views: every view of wcb in build/wcb/views

The run took 312 s of wall time with two sessions at a time, of which the
extraction of the final DEF took about four minutes. The largest session held
1.6 GB.

The block's own timing of the compared ports, from ``views_work/arcs_*.rpt``
(budget 0 at the pin, uncertainty included):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``st_valid`` setup
     - 122.5
     - 71.5
     - 49.2
   * - ``st_valid`` hold
     - 256.9
     - 212.1
     - 191.7
   * - ``clk`` to ``st_ready``, late
     - 824.0
     - 596.3
     - 466.3
   * - ``clk`` to ``st_ready``, early
     - 713.0
     - 520.0
     - 409.2

Against the Liberty tables the setup and hold figures differ by the clock
uncertainty alone, and the clock-to-output figures by the 5% derate, which the
views leave out of delay arcs and keep in checks
(``doc/integration.rst``, section "Timing views against the block").

Not checked
-----------

``check-cells`` fails on this layout: it holds 2,023 RVT XOR and XNOR cells
that the FF libraries leave untimed, so ``wcb_ff.lib`` does not time paths
through them. The views were not read back into a chip-level timing run, and
the GDS and LEF were not compared by a DRC or LVS run of their own.
