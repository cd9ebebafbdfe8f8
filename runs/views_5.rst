Hand-off views of release 1.3
=============================

``make views`` (commit 9e4278d, the release commit with the fix below, on the layout of
``signoff_6.rst`` and ``release_1_3.rst``, final DEF sha256 575a61c6...)
wrote the views of release 1.3 into ``build/views`` and read each back. It
took 28 min 45 s beside the release run.

The first run stopped in the SDC session: ``scripts/views_sdc.tcl`` takes the
mean ``clk`` arrival over every register, and the 240 spare flip-flops, now
behind their groups' shut gates, have no arrival at any corner. The script now
leaves out registers that their clock reaches at no corner and says how many
(240 on ``clk``), as sign-off's own mean does. A register that has an arrival
at one corner and not at another still stops it.

.. code-block:: text

   clk: 240 registers that the clock reaches at no corner left out
   clk: 13399 registers, mean arrival slow=2.6301, typ=1.6833, fast=1.1509 ns; reference u_trip[1].u_mom.reg_log_ph[4]$_DFFE_PN0P_/CLK, 0.0032 ns from the mean at worst
   aclk: 449 registers, mean arrival slow=2.6570, typ=1.7090, fast=1.1930 ns; reference u_regs.range_delay[51]$_SDFFE_PP0P_/CLK, 0.0008 ns from the mean at worst

Abstract
--------

The abstract LEF has the 325 pins of release 1.2, two of them the TopMetal1
supply pins, with obstructions on Metal1 to Metal5 across the block, and its
323 signal pins equal ``flow/pins.tsv`` (``check_pins.py`` on the LEF). The
GDS spans the outline, with all 325 LEF pins labelled
(``check_view_gds.py``).

Timing models
-------------

.. code-block:: text

   func slow: 1240 checks, most optimistic +0.0001 ns (afc_word[9] fall output hold), most pessimistic -0.0201 ns (rx_burst[18] fall input hold), 0 outside the limits: PASS
   func typ: 1240 checks, most optimistic +0.0002 ns (s_axil_awready fall output setup), most pessimistic -0.0201 ns (aresetn fall input max_delay), 0 outside the limits: PASS
   func fast: 1240 checks, most optimistic +0.0001 ns (afc_word[9] fall output hold), most pessimistic -0.0201 ns (rx_burst[19] fall input hold), 0 outside the limits: PASS
   scan_shift slow: 1240 checks, most optimistic +0.0001 ns (afc_word[8] fall output hold), most pessimistic -0.0201 ns (rx_burst[18] fall input hold), 0 outside the limits: PASS
   scan_shift typ: 1240 checks, most optimistic +0.0002 ns (s_axil_awready fall output setup), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   scan_shift fast: 1240 checks, most optimistic +0.0001 ns (afc_word[6] fall output hold), most pessimistic -0.0201 ns (m_axis_tready rise input setup), 0 outside the limits: PASS

Every check of every model lies within +0.0002 / -0.0201 ns of the flat
block, inside the bar of +0.010 / -0.100 ns. The raw ``func`` models, before
their margins, were up to 7.87 ns pessimistic at ``s_axil_wdata[6]`` (fast
corner), as in earlier releases. The block SDCs gave the sign-off slack: setup
+0.366 ns and hold +0.051 ns in ``func``, +27.409 ns setup in ``scan_shift``.

Not run
-------

``make views-selftest`` passed on these views: an empty Liberty, one without
setup arcs, a LEF with TopMetal1 blocked, the raw ``func`` slow model (952
checks outside the limits) and a ``scan_shift`` fast model with a 0.150 ns
allowance (664 outside) each failed the read-back. ``make views-loads``
(output loads of 0, 20 and 100 fF) was not run on release 1.3.
