Hand-off views of the signed-off layout
=======================================

``make views`` on the layout of ``signoff_3.rst`` (commit f556ce4, built by
``make signoff`` from a clean clone) wrote every view into ``build/views`` in
18 minutes on two threads, and read each back. ``make views-selftest`` then
gave the read-back an empty Liberty, a Liberty without its setup arcs and a
LEF with TopMetal1 blocked, and all three failed as they must.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back by
   * - ``sagato_rcp.gds``
     - 154 MB
     - KLayout: one top cell inside the LEF outline, all 325 LEF pins
       labelled
   * - ``sagato_rcp.lef``
     - 164 kB
     - OpenROAD: supply pins on TopMetal1 only (two, with 39 shapes each),
       323 signal pins on the edges (146 on Metal2, 177 on Metal3),
       blockages on Metal1 to Metal5 exactly, antenna figures on every pin
   * - ``sagato_rcp_{slow,typ,fast}.lib``
     - 247 kB each
     - linked with the LEF under a top of wires only, each port compared
       below
   * - ``sagato_rcp.v``
     - 24 MB
     - linked in every timing session
   * - ``sagato_rcp_{min,typ,max}.spef``
     - 148 MB each
     - every loaded net annotated
   * - ``sagato_rcp_func.sdc``, ``sagato_rcp_scan_shift.sdc``
     - 4 kB each
     - read without the sign-off command's helper, with no warning

Read back alone, the two SDCs give the worst slacks of the sign-off run:
``func`` setup +0.375 ns slow, hold +0.060 ns fast, and ``scan_shift``
setup +27.581 ns slow.

Liberty against the block
-------------------------

Each Liberty model, under a top with the same SDC, was timed against the flat
block with its SPEF at the same corner. The reference registers of the port
budgets become virtual clocks at that register's arrival. The table gives the
largest difference of slack, model minus flat, in ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - Input setup (``rx_``, ``trig_``, ``s_axil_``, ``m_axis_tready``,
       ``scan_in``)
     - +0.14 to +0.40
     - +0.09 to +0.24
     - +0.06 to +0.15
   * - Input hold
     - +0.13 to +0.20
     - +0.08 to +0.12
     - +0.06 to +0.08
   * - Output setup (``afc_``, ``m_axis_``, ``s_axil_``, ``scan_out``)
     - -0.04 to -0.06
     - -0.03 to -0.04
     - -0.02
   * - Output hold
     - +0.04 to +0.05
     - +0.02 to +0.03
     - +0.02
   * - ``rst_n``, ``aresetn`` (``set_max_delay -ignore_clock_latency``)
     - +2.32
     - +1.50
     - +1.06

.. code-block:: text

   group      dir    check ports      flat     model     diff   max|d|  port
   m_axis_*   input  setup     1    5.3205    5.7163   0.3958   0.3958  m_axis_tready
   rx_*       input  hold     85    0.3481    0.4871   0.1390   0.1591  rx_burst[12]
   s_axil_*   input  setup    61    3.6298    3.9516   0.3218   0.3218  s_axil_awvalid
   largest difference at any other port: 0.3958 ns

The models are optimistic at the inputs. Their setup and hold checks equal
the flat path's delays without the SDC's 5% derates, which a top cannot add
back, because a cell-delay derate does not reach a check arc. A top that
reads the models must keep that much margin at the block's inputs, or time
the ports flat with the netlist and SPEF. The clock-to-output arcs lack the
derates too, and a top's own derates bring them within about 0.06 ns. The
reset ports' difference is the clock tree latency that the arcs fold in,
which ``-ignore_clock_latency`` at the top cannot take out.

What the views leave out
------------------------

- GDS: no metal fill and no seal ring.
- LEF: Metal1 to Metal5 are blocked over the whole outline, so nothing routes
  through the block. TopMetal1 holds only the supply straps, as pins.
- Liberty: the ``func`` mode only, with ``scan_en`` and ``test_mode`` at 0,
  no register-to-register paths, no derates, one voltage and temperature a
  file, and no power, noise or crosstalk figures.
- SPEF: one nominal extraction, with capacitance scaled by 0.88 and 1.12 for
  the minimum and maximum corners and resistance unscaled, as sign-off does.
  The block is extracted alone, without the top's wires.
- Netlist: no supply connections. It holds the 183,789 filler cells.
- SDC: the port budgets count from a reference register of the netlist,
  chosen once for all three corners by the sign-off helper's mean-arrival
  rule while the views are written, so the SDC serves the flat netlist. A
  top that reads the Liberty needs the budgets as numbers, that register's
  latency added, which ``build/views/work/ports_func_CORNER.tsv`` lists.
  Writing the SDC reads the helper's choice from its own variable, so a new
  version of the helper can stop the step.
