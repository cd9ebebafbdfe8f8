Timing models of both modes, with measured margins
==================================================

.. note::

   ``views_3.rst`` corrects the output-load findings below ("Cause", "What the
   views leave out", "Not checked"): they came from sessions that changed the
   output load between reports, in which the timer keeps stale driver delays.
   Timed afresh, the models stay within the bar at 0, 20 and 100 fF.

``make views`` on the release 1.1 layout (the layout of ``signoff_4.rst``,
final DEF sha256 b07a623f...) wrote every view into ``build/views`` in 30
minutes on two threads, beside a whole sign-off run, the sessions of the two
modes running side by side on one thread each. It now writes Liberty for
``func`` and ``scan_shift`` at the slow, typical and fast corners, six files,
each in a session of its own from an SDC without ``set_driving_cell``. ``make
views-selftest`` then passed: all five bad inputs failed the comparison as
they must. The same scripts had first run on the release 1.0 layout (commit
926f6a3) with the same result within 3 ps, and the abstract LEF written
there was kept for the pin comparison below.

Cause
-----

``views_1.rst`` found the models optimistic at every input. The check arcs that
``write_timing_model`` writes hold the flat path's delays without the SDC's 5%
derates, and a top cannot add a cell derate to a check arc. The clock-to-output
arcs had the opposite error at the SDC's 10 fF output load: the flat block's
output arrival is the same with 0 and 10 fF of ``set_load`` (``afc_update``,
slow, without derates, on the release 1.0 layout: 2.9546 ns both), while the
model's table, built from the output buffer's own table, adds 0.046 ns for
the 10 fF. The reset arcs fold in
the clock tree latency, which ``set_max_delay -ignore_clock_latency`` at the
top cannot take out.

Fix
---

Each raw model is now linked under a top of wires only with the block's SDC,
and ``scripts/compare_views.tcl`` measures the setup and hold slack of every
port, for a rising and a falling transition, against the flat block (netlist
and SPEF) at the same corner and mode. ``scripts/views_margins.py`` moves the
arcs of the raw model by that difference and writes the hand-off Liberty, with
a ``comment`` naming the raw model, the table of differences and the
allowance. The comparison is then run again on the written model and fails if
any check is more than 10 ps optimistic or 0.10 ns pessimistic.

- Setup, hold and reset arcs take the difference plus an allowance of 20 ps,
  so the model's slack lies 20 ps below the block's.
- A clock-to-output arc gives both the setup and the hold arrival, scaled at
  the top by the late and early derates (1.05 and 0.95). It is moved by the
  hold difference less the setup difference, divided by 2.00, which splits
  them evenly. No allowance fits there, so the outputs match the block.
- ``rst_n`` and ``aresetn`` keep their ``set_max_delay -ignore_clock_latency``
  at the top. After the move their arcs hold the reset path and the recovery
  time without the clock latency, so a top with the block's SDC gets the
  block's slack less 20 ps. A chip that times them as synchronous inputs gets
  them pessimistic by the block's clock latency instead.

The margins are measured on every run of ``make views``, from the layout in
``FLOW_DIR``, and are typed in nowhere.

The SDC views no longer read the sign-off helper's variables.
``scripts/views_sdc.tcl`` reads each mode's SDC up to the first budget, with
the helper replaced by propagated clocks, measures the clock arrival at every
register of each clock outside the memories at all three corners, and takes as
reference the register whose arrival, midway between early and late, lies
nearest the mean of all of them at the worst corner. It then reads the budgets
as written. Both SDCs chose the same registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean arrival, slow / typical / fast (ns)
     - Reference
     - Off the mean, worst corner
   * - ``clk``
     - 13,634 (240 of them spares)
     - 2.5265 / 1.6353 / 1.1257
     - ``u_trip[1].u_mom.u_lag_cordic.z[0][12]$_DFF_PP0_/CLK``
     - 0.8 ps
   * - ``aclk``
     - 449
     - 2.5706 / 1.6552 / 1.1558
     - ``u_stream.m_axis_tdata[49]$_DFFE_PP0P_/CLK``
     - 0.6 ps

Read back without the helper, the SDCs give the worst slacks of the sign-off
run of ``signoff_4.rst``: ``func`` setup +0.378 ns slow and hold +0.055 ns
fast, ``scan_shift`` setup +27.690 ns slow.

.. code-block:: text

   sagato_rcp_func.sdc slow: setup WNS 0.378, hold WNS 0.082
   sagato_rcp_func.sdc fast: setup WNS 2.866, hold WNS 0.055
   sagato_rcp_scan_shift.sdc slow: setup WNS 27.690, hold WNS 0.082

Before and after
----------------

Difference of slack, model minus flat, in ns, largest and smallest over every
port and transition of the check. A positive difference is optimistic.

.. list-table:: Raw models, as written by the timing model command
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - ``rst_n``, ``aresetn``
   * - ``func`` slow
     - +0.399 to +0.138
     - +0.218 to +0.138
     - -0.042 to -0.058
     - +0.053 to +0.038
     - +2.446 to +2.395
   * - ``func`` typical
     - +0.242 to +0.089
     - +0.135 to +0.089
     - -0.026 to -0.037
     - +0.034 to +0.024
     - +1.585 to +1.575
   * - ``func`` fast
     - +0.158 to +0.061
     - +0.090 to +0.061
     - -0.018 to -0.023
     - +0.021 to +0.016
     - +1.119 to +1.108
   * - ``scan_shift`` slow
     - +0.399 to +0.138
     - +0.218 to +0.138
     - -0.042 to -0.058
     - +0.053 to +0.038
     - +2.691 to +2.574
   * - ``scan_shift`` typical
     - +0.242 to +0.089
     - +0.135 to +0.089
     - -0.026 to -0.037
     - +0.034 to +0.024
     - +1.745 to +1.664
   * - ``scan_shift`` fast
     - +0.158 to +0.061
     - +0.090 to +0.061
     - -0.017 to -0.023
     - +0.021 to +0.016
     - +1.216 to +1.148

.. list-table:: Hand-off models, with the margins
   :header-rows: 1

   * - Mode, corner
     - Checks
     - Most optimistic
     - Most pessimistic
     - Outside the limits
   * - ``func`` slow
     - 1,240
     - +0.0002 (``scan_out[11]`` fall, output setup)
     - -0.0201 (``rst_n`` fall, maximum delay)
     - 0
   * - ``func`` typical
     - 1,240
     - +0.0001 (``afc_word[9]`` fall, output hold)
     - -0.0201 (``rx_burst[10]`` rise, input hold)
     - 0
   * - ``func`` fast
     - 1,240
     - +0.0001 (``afc_word[21]`` rise, output hold)
     - -0.0201 (``rx_sample[11]`` fall, input hold)
     - 0
   * - ``scan_shift`` slow
     - 1,240
     - +0.0002 (``scan_out[1]`` fall, output setup)
     - -0.0201 (``rx_burst[12]`` fall, input hold)
     - 0
   * - ``scan_shift`` typical
     - 1,240
     - +0.0001 (``afc_word[8]`` rise, output hold)
     - -0.0201 (``rx_burst[10]`` rise, input hold)
     - 0
   * - ``scan_shift`` fast
     - 1,240
     - +0.0001 (``afc_word[3]`` rise, output hold)
     - -0.0201 (``rx_sample[11]`` fall, input hold)
     - 0

Every input check and both reset ports lie at -0.020 ns and every output check
within 0.2 ps of the block, in both modes and at every corner.

.. code-block:: text

   group          dir    check      arcs      flat     model max diff  port                    min diff  port                    outside
   afc_*          output hold         50    0.4178    0.4178  +0.0001  afc_word[3] fall         +0.0000  afc_update rise         0
   aresetn        input  max_delay     2   15.1020   15.0820  -0.0200  aresetn fall             -0.0200  aresetn rise            0
   m_axis_*       input  setup         2    5.3969    5.3769  -0.0200  m_axis_tready fall       -0.0200  m_axis_tready rise      0
   func slow: 1240 checks, most optimistic +0.0002 ns (scan_out[11] fall output setup), most pessimistic -0.0201 ns (rst_n fall input max_delay), 0 outside the limits: PASS

Self-test
---------

``make views-selftest`` gave the comparison five bad inputs, and each failed:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - empty Liberty
     - fails, the file is empty
   * - typical ``func`` model without its setup arcs
     - fails, 334 checks timed on one side only
   * - LEF with TopMetal1 blocked
     - fails, blockages on Metal1 to Metal5 and TopMetal1
   * - raw ``func`` slow model, without margins
     - fails, 952 checks outside the limits, most optimistic +2.4462 ns
       (``aresetn``)
   * - ``scan_shift`` fast model with an allowance of 0.150 ns
     - fails, 664 checks outside the limits, most pessimistic -0.1501 ns

Pins
----

``make views`` held the abstract LEF's 323 signal pins to ``flow/pins.tsv``
(``check_pins: PASS, 323 pins of build/views/sagato_rcp.lef equal
flow/pins.tsv``). The abstract LEF written from the release 1.0 layout passed
the same check, and the direction, layer and rectangle of every signal pin of
the two LEFs are identical line for line. The release 1.1 block therefore
has the signal pins of release 1.0.

What the views leave out
------------------------

- Liberty: register-to-register paths, power, noise and crosstalk figures, and
  one voltage and temperature a file. The margins hold for the SDC's
  environment, an ideal input transition and 10 fF on every output. The check
  arcs are scalar, because the models are written without a driving cell, so a
  slow chip driver's effect on the block's first cell is not in them. The
  clock-to-output tables are moved by one amount for all loads. They match
  the block at 10 fF, but from 20 to 100 fF the model's clock-to-output is
  0.027 ns longer than the flat block's (``afc_update`` rising, slow, on the
  release 1.0 layout), so
  output hold is optimistic by that much there. With no load it is 0.046 ns
  shorter, and output setup is optimistic instead.
- Liberty: the ``scan_shift`` models have ``scan_en`` and ``test_mode`` at 1,
  the ``func`` models at 0. A capture cycle has no model.
- SDC: the budgets count from the reference registers above, so the SDC serves
  the flat netlist. A top that reads the Liberty needs the budgets as numbers,
  that register's latency added, which ``build/views/work/ports_MODE_CORNER.tsv``
  lists. The views' own choice of register was not compared with the sign-off
  helper's.
- GDS, LEF, SPEF and netlist as in ``views_1.rst``. The netlist and GDS also
  hold the 1,920 spare cells.

Not checked
-----------

The flat block's output arrival does not change between 0 and 10 fF of
``set_load`` and rises 0.017 ns at 20 fF and 0.366 ns at 100 fF (``afc_update``,
slow, without derates, on the release 1.0 layout). The output buffer's table
rises 0.046 ns over the same
first 10 fF. Sign-off times the outputs with the same timer, so its output
figures may carry the same difference. The cause was not found.
