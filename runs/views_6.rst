Hand-off views of sagato_rcp_t1
===============================

``make views LEVEL=sagato_rcp_t1`` (commit 09e24b2, on the derivative's
layout of ``signoff_7.rst``, final DEF sha256 26e20870...) wrote the views
into ``build/sagato_rcp_t1/views`` and read each back, in 18 min 34 s. ``make
views-loads LEVEL=sagato_rcp_t1`` then timed the models against the flat block
at other output loads, in 15 min 35 s. Both ran on the level's own
constraints, with the capture multicycle below ``u_rcp.``.

The first run stopped in the model check: the capture multicycle, then
written as a loop, was dropped line by line with the block's internal pins
and left half a statement behind. Commit 09e24b2 writes it as one-line
statements, as the model check reads them.

.. code-block:: text

   clk: 186 registers that the clock reaches at no corner left out
   clk: 9181 registers, mean arrival slow=2.2915, typ=1.4690, fast=1.0055 ns; reference u_rcp.u_trip[1].u_mom.u_cross_cordic.y[4][14]$_DFF_PN0_/CLK, 0.0010 ns from the mean at worst
   aclk: 385 registers, mean arrival slow=2.3237, typ=1.5069, fast=1.0535 ns; reference u_rcp.u_regs.s_axil_rdata[10]$_DFFE_PN0P_/CLK, 0.0030 ns from the mean at worst

The 186 left out are the spare flip-flops behind their groups' shut gates.

Abstract
--------

The abstract LEF has 325 pins, two of them the TopMetal1 supply pins, with
obstructions on Metal1 to Metal5 across the block, and its 323 signal pins
equal ``flow/levels/sagato_rcp_t1_pins.tsv`` (``check_pins.py`` on the LEF).
The GDS spans the outline of 2380 x 1580 um, with all 325 LEF pins labelled
(``check_view_gds.py``).

Timing models
-------------

Each model against the flat block at the SDC's 10 fF, limits +0.010 and
-0.100 ns:

.. code-block:: text

   func slow: 1240 checks, most optimistic +0.0002 ns (scan_out[15] fall output setup), most pessimistic -0.0201 ns (aresetn fall input max_delay), 0 outside the limits: PASS
   func typ: 1240 checks, most optimistic +0.0001 ns (afc_word[22] fall output hold), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   func fast: 1240 checks, most optimistic +0.0001 ns (m_axis_tdata[25] fall output hold), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   scan_shift slow: 1240 checks, most optimistic +0.0001 ns (afc_word[8] rise output hold), most pessimistic -0.0201 ns (rx_sample[11] fall input hold), 0 outside the limits: PASS
   scan_shift typ: 1240 checks, most optimistic +0.0001 ns (afc_word[17] rise output setup), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   scan_shift fast: 1240 checks, most optimistic +0.0001 ns (m_axis_tdata[30] rise output hold), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS

At other output loads (``make views-loads``), each load in sessions of its
own:

.. code-block:: text

   	for report in $folder/compare_*.txt; do echo "$load pF: $(tail -n1 $report)"; done; \
   0 pF: func fast: 1240 checks, most optimistic +0.0005 ns (scan_out[15] rise output hold), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   0 pF: func slow: 1240 checks, most optimistic +0.0006 ns (scan_out[15] rise output hold), most pessimistic -0.0201 ns (aresetn fall input max_delay), 0 outside the limits: PASS
   0 pF: func typ: 1240 checks, most optimistic +0.0006 ns (s_axil_rdata[27] rise output hold), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   0 pF: scan_shift fast: 1240 checks, most optimistic +0.0005 ns (s_axil_rdata[4] rise output hold), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   0 pF: scan_shift slow: 1240 checks, most optimistic +0.0005 ns (s_axil_rdata[4] rise output hold), most pessimistic -0.0201 ns (rx_sample[11] fall input hold), 0 outside the limits: PASS
   0 pF: scan_shift typ: 1240 checks, most optimistic +0.0006 ns (s_axil_rdata[27] rise output hold), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   0.020 pF: func fast: 1240 checks, most optimistic +0.0005 ns (s_axil_rdata[27] rise output setup), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   0.020 pF: func slow: 1240 checks, most optimistic +0.0008 ns (scan_out[2] rise output setup), most pessimistic -0.0201 ns (aresetn fall input max_delay), 0 outside the limits: PASS
   0.020 pF: func typ: 1240 checks, most optimistic +0.0006 ns (scan_out[2] fall output setup), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   0.020 pF: scan_shift fast: 1240 checks, most optimistic +0.0005 ns (s_axil_rdata[4] rise output setup), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   0.020 pF: scan_shift slow: 1240 checks, most optimistic +0.0007 ns (scan_out[2] fall output setup), most pessimistic -0.0201 ns (rx_sample[11] fall input hold), 0 outside the limits: PASS
   0.020 pF: scan_shift typ: 1240 checks, most optimistic +0.0005 ns (s_axil_rdata[8] fall output setup), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   0.100 pF: func fast: 1240 checks, most optimistic +0.0031 ns (scan_out[15] rise output setup), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   0.100 pF: func slow: 1240 checks, most optimistic +0.0035 ns (scan_out[2] rise output setup), most pessimistic -0.0201 ns (aresetn fall input max_delay), 0 outside the limits: PASS
   0.100 pF: func typ: 1240 checks, most optimistic +0.0031 ns (scan_out[2] rise output setup), most pessimistic -0.0201 ns (rx_burst[16] rise input hold), 0 outside the limits: PASS
   0.100 pF: scan_shift fast: 1240 checks, most optimistic +0.0030 ns (scan_out[8] rise output setup), most pessimistic -0.0201 ns (rx_burst[19] rise input hold), 0 outside the limits: PASS
   0.100 pF: scan_shift slow: 1240 checks, most optimistic +0.0035 ns (scan_out[2] rise output setup), most pessimistic -0.0201 ns (rx_sample[11] fall input hold), 0 outside the limits: PASS

All 36 comparisons pass. The most optimistic difference grows with the load,
to +0.0035 ns at 100 fF on ``scan_out`` outputs, as on ``sagato_rcp``
(``runs/views_loads_1_3.rst``, +0.0044 ns). The flat block's own slack from
the written SDC, one corner a session, equals sign-off's: setup +0.291,
+2.419 and +2.958 ns and hold +0.201, +0.137 and +0.086 ns in ``func`` at
slow, typical and fast.

``make views-selftest LEVEL=sagato_rcp_t1`` passed: an empty Liberty, one
without setup arcs, a LEF with TopMetal1 blocked, a raw model without its
margins and one with a 0.150 ns allowance each failed the read-back, the last
with 664 checks outside the limits at -0.1501 ns.
