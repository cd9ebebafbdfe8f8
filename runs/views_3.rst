Timing models at other output loads
===================================

``make views-loads`` (commit d045df4) on the views of ``views_2.rst`` (release
1.1 layout, final DEF sha256 b07a623f..., models written at 07:44 on the same
build) timed the flat block and read back the six hand-off models with 0, 20
and 100 fF on every output, in place of the SDC's 10 fF. Each load and each
mode and corner ran in a session of its own, six sessions side by side on one
thread each, 9 minutes a load.

Result
------

All 18 comparisons passed the views' bar (+0.010 / -0.100 ns). Difference of
slack, model minus flat, in ns, smallest to largest over both modes, all three
corners and every port and transition; a positive difference is optimistic.

.. list-table::
   :header-rows: 1

   * - Output load
     - Output setup
     - Output hold
     - Input setup and hold
     - ``rst_n``, ``aresetn``
   * - 0 fF
     - -0.0008 to +0.0001
     - -0.0001 to +0.0007
     - -0.0201 to -0.0199
     - -0.0201 to -0.0200
   * - 10 fF (``views_2.rst``)
     - within +0.0002
     - within +0.0002
     - -0.0201 to -0.0199
     - -0.0201 to -0.0200
   * - 20 fF
     - +0.0000 to +0.0009
     - -0.0008 to +0.0000
     - -0.0201 to -0.0199
     - -0.0201 to -0.0200
   * - 100 fF
     - +0.0006 to +0.0039
     - -0.0035 to -0.0005
     - -0.0201 to -0.0199
     - -0.0201 to -0.0200

The worst, +0.0039 ns, is output setup of ``s_axil_rdata[20]`` rising at
100 fF, slow corner, in both modes.

``make views-loads VIEWS_LOADS=0.100 VIEWS_LOADS_LIBS=build/views/work/raw
VIEWS_LOADS_DIR=build/views/loads_selftest MODES=func VIEW_CORNERS=slow``, the
raw model without its margins, failed as it must: 952 of 1,240 checks outside
the bar, most optimistic +2.446 ns (``aresetn``), exit status 2.

What this corrects
------------------

``views_2.rst`` said that the flat block's output arrival does not change
between 0 and 10 fF, and that from 20 to 100 fF the models' clock-to-output
is 0.027 ns longer than the flat block's, so that output hold would be
optimistic by that much. Both came from sessions that changed ``set_load`` on
an output port between two reports. In such a session the timer keeps the
driving cell's earlier delay: the public OpenSTA bug report "Output-port external load
changes don't invalidate the driver delay (stale timing)" describes the same
behaviour. Timed afresh, the flat block follows the load as the models do.

A session of the timer on the views' netlist and slow SPEF with the ``func``
model SDC (``afc_update``, driven by an ``sg13g2_buf_1``, data arrival in ns):

.. list-table::
   :header-rows: 1

   * - ``set_load`` (pF)
     - 0
     - 0.005
     - 0.010
     - 0.020
     - 0.100
   * - One session, the load changed between reports
     - 2.9866
     - 2.9866
     - 2.9920
     - 3.0400
     - 3.4067 (0.050: 3.1783)
   * - A session for each load
     - 2.9866
     - 3.0107
     - 3.0348
     - 3.0819
     - 3.4488

In the fresh sessions the delay calculator reads the net as a pi model of the
wire (C1 8.6 fF) plus the load, as ``report_dcalc`` shows (total 8.8, 13.7,
18.7, 28.6 and 107.7 fF). The commands were, after reading the cells, memory
views, LEF, the views' netlist, ``sagato_rcp_max.spef`` and
``work/model_func.sdc``:

.. code-block:: tcl

   set_load $load [get_ports afc_update]
   report_checks -to [get_ports afc_update] -path_delay max -digits 4
   report_dcalc -from output21669/A -to output21669/X -max -digits 4

``make views`` reads each SDC, its ``set_load`` included, before the first
timing report, and no script of the project sets a load afterwards (the only
``set_load`` is in ``constraints/interfaces.sdc``). The ``views_2.rst`` figures
were taken on the release 1.0 layout; the figures above are from the 1.1
layout.

Not checked
-----------

Loads above 100 fF, input transitions other than the ideal one, and the
``views_2.rst`` probes other than the output load were not run again.
