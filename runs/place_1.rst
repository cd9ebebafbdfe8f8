First placement
===============

``make place`` at commit 56b8bb5: synthesis, floorplan on the planned outline
of 2930 x 1980 um, scan flop swap, power grid, timing-driven global
placement, design repair, detailed placement and scan stitching into 16
chains (15 on ``clk`` of about 886 flops, one on ``aclk`` of 316). It took
about two minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +0.161 ns
   * - Setup TNS
     - 0
   * - Hold WNS before the clock tree
     - -0.666 ns, at SRAM data and address inputs
   * - Cell area
     - 1.979 mm2
   * - Utilization (cells and macros over core)
     - 59.9%
   * - Buffers added by design repair
     - 1,291

The worst setup path is a ``test_mode`` path that only the flow's constraints
time (the test inputs are left free there). The worst register-to-register
path on ``clk`` has 0.25 ns to spare, and SRAM read data to its capture flop
0.50 ns. Hold at the SRAM inputs is left to repair after the clock tree, as
the plan expects.

``signoff run --early`` on this placement passed its constraint checks in
both modes (``sdc`` 21 of 21, ``constrained`` 19 of 19, ``exceptions`` 3 of
3). ``make check-floorplan`` passed.

Utilization of 59.9% before the tree leaves six points for the clock tree and
hold buffers to reach the 66% target. Whether the outline should shrink is
decided on the routed layout.
