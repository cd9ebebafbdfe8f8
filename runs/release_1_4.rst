Release 1.4
===========

Release 1.4 is commit ad89976. It adds the derivative ``sagato_rcp_t1``
(``TRIPS`` = 1) as a level of its own and keeps ``sagato_rcp`` as released in
1.3. The derivative ran ``make signoff LEVEL=sagato_rcp_t1
SIGNOFF_FLAGS=--release`` from a clean clone of the release commit into an
empty build folder.

sagato_rcp_t1
-------------

The run began at 14:25:49 and ended after 64 min 41 s with make's exit status
0. A clean clone of ad89976 built ``sagato_rcp``'s layout and ran its proof
against release 1.2 beside it for the first 13 minutes. Synthesis gave
80,434 cells (sign-off's count 80,428), and the layout's final DEF is that of
the record run, sha256 26e2087048f01a31... (``signoff_7.rst``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  crossings    5 of 5 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  slack        39 of 39 items passed, 399 s
   PASS  clocks       16 of 16 items passed, 769 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  power        4 of 4 items passed, 946 s
   PASS  routing      6 of 6 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  lvs          11 of 11 items passed, 1787 s
   PASS  rtl          7 of 7 items passed, 3680 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sagato_rcp_t1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every goal of ``signoff/sagato_rcp_t1.limits.toml`` passed with the figures of
``signoff_7.rst``, and the record check found every figure equal to the
level's rows of ``runs/signoff.csv``. Every own check of the level passed:

.. code-block:: text

   route check: PASS
   check_pins: PASS, 323 pins of build/sagato_rcp_t1/flow/final.def equal flow/levels/sagato_rcp_t1_pins.tsv
   check_spares: PASS, 93 groups, 1488 cells, largest distance 151.0 um of 165 (sg13g2_slgcp_1), 1.77% of the standard-cell area
   EQUIVALENCE PASS                       (try 1 of 16, 426 s; self-test found its gate in 29 s)
   SCAN SHIFT PASS                        (16 chains)
   FOUR STATE PASS                        (RTL and netlist, 6,361 cycles)
   check_clock_tree: mode func passed; mode scan_shift passed
   check_lane_paths: passed
   MUTANT TESTS PASS: 28 checks
   routed utilization: PASS (65.6%, cells 1.464 mm2, macros 0.793 mm2, core 3.442 mm2)

with every self-test, the ones that fail on a pattern matching nothing
included, failing as it must and the capture proof passing at both trips.

sagato_rcp
----------

A clean clone of ad89976 built ``sagato_rcp`` with ``make synth gds`` in
7 min 26 s, beside the derivative's release run: its final DEF has sha256 575a61c648ca1762..., release 1.3's
(``release_1_3.rst``), and ``make prove-release prove-release-selftest``
passed there: 482 registers (14,046 bits), 14 outputs and 177 SRAM inputs
proved equal to release 1.2's, and 4 of 4 faulty copies failed (5 min 21 s
in all). A run of ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of 0f59a53 built the same final DEF and was stopped two minutes into its
sign-off, when the derivative's run had to be repeated at ad89976 (below),
since two whole runs do not fit on the machine side by side.

The whole run followed on its own, on another machine of the same kind:
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clean clone of ad89976,
into an empty build folder, with layouts and checks of other work beside it.
It built the final DEF of release 1.3 again (sha256 575a61c648ca1762..., GDS
4349b70eab02eda6...) and ended as follows, with make's exit status 0 and
every check of the project's own passing, in 73 min 29 s::

   PASS  rtl          7 of 7 items passed, 4143 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=1.2642e+05 ... cell_area_um2=2.2168e+06 wire_length_um=6.1809e+06
            power_mw=70.004 period_ns=8 setup_slack_ns=0.36618 hold_slack_ns=0.050646 ...
   SIGNOFF PASS sagato_rcp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   prove-release PASS: 482 registers paired (14046 bits), 482 proved; 14 outputs paired, 14 proved;
            177 SRAM inputs paired, 177 proved; ...
   MUTANT TESTS PASS: 28 checks

Its figures equal those of release 1.3 (``release_1_3.rst``), so the record
check matched ``signoff.csv`` exactly.

The first release run at 0f59a53
--------------------------------

``make signoff LEVEL=sagato_rcp_t1 SIGNOFF_FLAGS=--release`` from a clean
clone of 0f59a53 ended in ``SIGNOFF PASS sagato_rcp_t1: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` with the record check 21 of 21,
make's exit status 0, in 54 min 34 s, with ``.ci/run`` beside it. Its log
showed that the project's own checks had run without ``make
check-utilization``: ``OWN_CHECKS``, a simple variable, took the level's
checks before ``LEVEL_CHECKS`` was defined, so that list was empty at both
levels, and ``sagato_rcp``'s ``make signoff`` would have left out ``make
prove-release`` too. Commit ad89976 moves the definition up and changes
nothing else, and the derivative's run was repeated there.

Worst paths
-----------

The worst setup and hold path of each level, mode and corner, from
``scripts/worst_paths.tcl`` on sign-off's wires of that corner, one mode and
one corner a session. Each slack equals sign-off's. ``sagato_rcp``'s layout
is release 1.3's, whose paths ``worst_paths_1_3.rst`` gives in full; the
derivative's come from the wires of its record run (``signoff_7.rst``) on the
same final DEF as its release run. Each path gives its start, end and slack,
then its largest stages.

At both levels the worst ``func`` setup path at the slow corner is an SRAM's
read data into its capture register, 6.78 ns of which is the SRAM's clock to
output: bank B's at one trip, the previous-pulse store's at two. At the
typical and fast corners it is a scan input port into its first flip-flop,
under the port budget of 4.0 ns, and in ``scan_shift`` a register-port input
into ``s_axil_rdata`` (40 ns period). The worst hold path at every corner ends
at an SRAM input behind its hold buffers (the velocity store's data at one
trip; the skid pair's data and trip 2's bank A address at two), which the
flow pads to the SRAMs' hold time with delay cells.

``sagato_rcp_t1``:

.. code-block:: text

   func slow setup: slack +0.291 ns, group clk, clock at start 2.431 ns and at end 2.126 ns
     from u_rcp.u_trip[1].u_corr.u_acc_b.u_mem (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_trip[1].u_corr.acc_b_word[5]$_DFF_PN0_/D, data arrival 9.372 ns, required 9.664 ns, 2 cells
     6.784 ns cell u_rcp.u_trip[1].u_corr.u_acc_b.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist) A_CLK to A_DOUT[5]
     0.145 ns cell rebuffer806 (sg13g2_buf_8) A to X
     0.012 ns net net806 to u_rcp.u_trip[1].u_corr.acc_b_word[5]$_DFF_PN0_/D
     0.001 ns net _000083_ to rebuffer806/A
   func slow hold: slack +0.201 ns, group clk, clock at start 2.187 ns and at end 2.316 ns
     from u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26], data arrival 3.372 ns, required 3.171 ns, 4 cells
     0.576 ns cell hold20250 (sg13g2_dlygate4sd3_1) A to X
     0.338 ns cell u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.138 ns cell rebuffer13030 (sg13g2_buf_8) A to X
     0.122 ns cell hold20251 (sg13g2_buf_1) A to X
     0.009 ns net net13030 to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26]

   func typ setup: slack +2.420 ns, group clk, clock at start 1.542 ns and at end 1.420 ns
     from scan_in[10] (input port clocked by clk)
     to u_rcp.u_unfold.last_q[6]$_DFFE_PN0P_/SCD, data arrival 6.441 ns, required 8.862 ns, 2 cells
     4.000 ns input delay at scan_in[10]
     0.451 ns cell rebuffer17267 (sg13g2_buf_2) A to X
     0.305 ns cell input14801 (sg13g2_buf_1) A to X
     0.108 ns net net17267 to u_rcp.u_unfold.last_q[6]$_DFFE_PN0P_/SCD
     0.027 ns net net14801 to rebuffer17267/A
   func typ hold: slack +0.137 ns, group clk, clock at start 1.412 ns and at end 1.484 ns
     from u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26], data arrival 2.153 ns, required 2.017 ns, 4 cells
     0.363 ns cell hold20250 (sg13g2_dlygate4sd3_1) A to X
     0.210 ns cell u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.083 ns cell rebuffer13030 (sg13g2_buf_8) A to X
     0.076 ns cell hold20251 (sg13g2_buf_1) A to X
     0.008 ns net net13030 to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26]

   func fast setup: slack +2.957 ns, group clk, clock at start 1.056 ns and at end 0.976 ns
     from scan_in[10] (input port clocked by clk)
     to u_rcp.u_unfold.last_q[6]$_DFFE_PN0P_/SCD, data arrival 5.591 ns, required 8.548 ns, 2 cells
     4.000 ns input delay at scan_in[10]
     0.239 ns cell rebuffer17267 (sg13g2_buf_2) A to X
     0.173 ns cell input14801 (sg13g2_buf_1) A to X
     0.094 ns net net17267 to u_rcp.u_unfold.last_q[6]$_DFFE_PN0P_/SCD
     0.024 ns net net14801 to rebuffer17267/A
   func fast hold: slack +0.086 ns, group clk, clock at start 0.939 ns and at end 1.014 ns
     from u_rcp.u_trip[1].u_corr.acc_ph[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_trip[1].u_corr.u_acc_a.u_mem/A_DIN[1], data arrival 1.502 ns, required 1.416 ns, 4 cells
     0.252 ns cell hold20275 (sg13g2_dlygate4sd3_1) A to X
     0.132 ns cell u_rcp.u_trip[1].u_corr.acc_ph[1]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.115 ns cell rebuffer2017 (sg13g2_inv_1) A to Y
     0.053 ns cell rebuffer2018 (sg13g2_inv_2) A to Y
     0.007 ns net net2017 to rebuffer2018/A

   scan_shift slow setup: slack +28.136 ns, group aclk, clock at start 2.440 ns and at end 2.210 ns
     from s_axil_araddr[5] (input port clocked by aclk)
     to u_rcp.u_regs.s_axil_rdata[2]$_DFFE_PN0P_/D, data arrival 13.487 ns, required 41.623 ns, 14 cells
     7.200 ns input delay at s_axil_araddr[5]
     0.599 ns cell _071242_ (sg13g2_inv_1) A to Y
     0.445 ns cell _072840_ (sg13g2_nand4_1) C to Y
     0.400 ns cell rebuffer12667 (sg13g2_buf_2) A to X
     0.337 ns cell _072841_ (sg13g2_a21oi_1) B1 to Y
   scan_shift slow hold: slack +0.201 ns, group clk, clock at start 2.187 ns and at end 2.316 ns
     from u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26], data arrival 3.372 ns, required 3.171 ns, 4 cells
     0.576 ns cell hold20250 (sg13g2_dlygate4sd3_1) A to X
     0.338 ns cell u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.138 ns cell rebuffer13030 (sg13g2_buf_8) A to X
     0.122 ns cell hold20251 (sg13g2_buf_1) A to X
     0.009 ns net net13030 to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26]

   scan_shift typ setup: slack +29.949 ns, group aclk, clock at start 1.582 ns and at end 1.440 ns
     from s_axil_araddr[5] (input port clocked by aclk)
     to u_rcp.u_regs.s_axil_rdata[2]$_DFFE_PN0P_/D, data arrival 11.037 ns, required 40.986 ns, 14 cells
     7.200 ns input delay at s_axil_araddr[5]
     0.342 ns cell _071242_ (sg13g2_inv_1) A to Y
     0.254 ns cell _072840_ (sg13g2_nand4_1) C to Y
     0.223 ns cell rebuffer12667 (sg13g2_buf_2) A to X
     0.192 ns cell _072841_ (sg13g2_a21oi_1) B1 to Y
   scan_shift typ hold: slack +0.137 ns, group clk, clock at start 1.412 ns and at end 1.484 ns
     from u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26], data arrival 2.153 ns, required 2.017 ns, 4 cells
     0.363 ns cell hold20250 (sg13g2_dlygate4sd3_1) A to X
     0.210 ns cell u_rcp.u_unfold.store_value[10]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.083 ns cell rebuffer13030 (sg13g2_buf_8) A to X
     0.076 ns cell hold20251 (sg13g2_buf_1) A to X
     0.008 ns net net13030 to u_rcp.u_unfold.u_vel[0].u_mem/A_DIN[26]

   scan_shift fast setup: slack +30.933 ns, group aclk, clock at start 1.107 ns and at end 1.016 ns
     from s_axil_awvalid (input port clocked by aclk)
     to u_rcp.u_regs.fit_if[20]$_SDFFE_PP0P_/D, data arrival 9.714 ns, required 40.646 ns, 10 cells
     7.200 ns input delay at s_axil_awvalid
     0.269 ns cell input14760 (sg13g2_dlygate4sd3_1) A to X
     0.217 ns cell _073039_ (sg13g2_nand3b_1) C to Y
     0.162 ns cell _110041_ (sg13g2_nor2_1) A to Y
     0.118 ns cell _101558_ (sg13g2_nor2_2) A to Y
   scan_shift fast hold: slack +0.086 ns, group clk, clock at start 0.939 ns and at end 1.014 ns
     from u_rcp.u_trip[1].u_corr.acc_ph[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_rcp.u_trip[1].u_corr.u_acc_a.u_mem/A_DIN[1], data arrival 1.502 ns, required 1.416 ns, 4 cells
     0.252 ns cell hold20275 (sg13g2_dlygate4sd3_1) A to X
     0.132 ns cell u_rcp.u_trip[1].u_corr.acc_ph[1]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.115 ns cell rebuffer2017 (sg13g2_inv_1) A to Y
     0.053 ns cell rebuffer2018 (sg13g2_inv_2) A to Y
     0.007 ns net net2017 to rebuffer2018/A


``sagato_rcp`` (release 1.3 layout, ``worst_paths_1_3.rst``):

.. code-block:: text


   func slow setup: slack +0.366 ns, group clk, clock at start 2.771 ns and at end 2.506 ns
     from u_trip[1].u_corr.u_prev.u_mem (rising edge-triggered flip-flop clocked by clk)
     to u_trip[1].u_corr.prev_word[3]$_DFF_PN0_/D, data arrival 9.667 ns, required 10.034 ns, 3 cells
     6.789 ns cell u_trip[1].u_corr.u_prev.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist) A_CLK to A_DOUT[3]
     0.059 ns cell rebuffer27558 (sg13g2_inv_4) A to Y
     0.043 ns cell rebuffer27559 (sg13g2_inv_8) A to Y
     0.003 ns net net26797 to u_trip[1].u_corr.prev_word[3]$_DFF_PN0_/D
     0.001 ns net net26796 to rebuffer27559/A
   func slow hold: slack +0.201 ns, group clk, clock at start 2.517 ns and at end 2.752 ns
     from u_skid.in_sample[39]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
     to u_skid.u_ram_hi.u_mem/A_DIN[7], data arrival 3.746 ns, required 3.545 ns, 3 cells
     0.571 ns cell hold28920 (sg13g2_dlygate4sd3_1) A to X
     0.357 ns cell u_skid.in_sample[39]$_DFF_PN0_ (sg13g2_sdfrbpq_1) CLK to Q
     0.299 ns cell hold28921 (sg13g2_dlygate4sd2_1) A to X
     0.001 ns net u_skid.in_sample[39] to hold28920/A
     0.001 ns net net28159 to u_skid.u_ram_hi.u_mem/A_DIN[7]
   func typ setup: slack +2.396 ns, group clk, clock at start 1.768 ns and at end 1.614 ns
     from scan_in[8] (input port clocked by clk)
     to u_trip[2].u_corr.acc_r1q[0]$_DFFE_PN0P_/SCD, data arrival 6.654 ns, required 9.049 ns, 2 cells
     4.000 ns input delay at scan_in[8]
     0.465 ns cell rebuffer24208 (sg13g2_buf_2) A to X
     0.268 ns cell input20694 (sg13g2_buf_1) A to X
     0.126 ns net net24208 to u_trip[2].u_corr.acc_r1q[0]$_DFFE_PN0P_/SCD
     0.019 ns net net20694 to rebuffer24208/A
   func typ hold: slack +0.128 ns, group clk, clock at start 1.601 ns and at end 1.766 ns
     from u_trip[2].u_corr.token_index[7]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_trip[2].u_corr.u_acc_a.u_mem/A_ADDR[7], data arrival 2.346 ns, required 2.218 ns, 4 cells
     0.207 ns cell u_trip[2].u_corr.token_index[7]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.207 ns cell hold29677 (sg13g2_dlygate4sd2_1) A to X
     0.185 ns cell rebuffer3368 (sg13g2_inv_2) A to Y
     0.079 ns cell rebuffer3367 (sg13g2_inv_1) A to Y
     0.065 ns net net3368 to rebuffer3367/A
   func fast setup: slack +2.912 ns, group clk, clock at start 1.208 ns and at end 1.095 ns
     from scan_in[13] (input port clocked by clk)
     to u_trip[2].u_corr.acc_b_word[33]$_DFF_PN0_/SCD, data arrival 5.766 ns, required 8.678 ns, 2 cells
     4.000 ns input delay at scan_in[13]
     0.223 ns cell load_slew22664 (sg13g2_buf_2) A to X
     0.156 ns cell input20684 (sg13g2_buf_2) A to X
     0.091 ns net net20684 to load_slew22664/A
     0.081 ns net net22664 to u_trip[2].u_corr.acc_b_word[33]$_DFF_PN0_/SCD
   func fast hold: slack +0.051 ns, group clk, clock at start 1.122 ns and at end 1.208 ns
     from u_unfold.store_addr[5]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
     to u_unfold.u_vel[0].u_mem/A_ADDR[5], data arrival 1.505 ns, required 1.455 ns, 2 cells
     0.250 ns cell u_unfold.store_addr[5]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) CLK to Q
     0.113 ns cell rebuffer3955 (sg13g2_buf_1) A to X
     0.018 ns net u_unfold.store_addr[5] to rebuffer3955/A
     0.002 ns net net3955 to u_unfold.u_vel[0].u_mem/A_ADDR[5]
   scan_shift slow setup: slack +27.408 ns, group aclk, clock at start 2.790 ns and at end 2.528 ns
     from s_axil_wdata[0] (input port clocked by aclk)
     to u_regs.cfg_fit_if[17]$_SDFFE_PP0P_/D, data arrival 14.563 ns, required 41.971 ns, 16 cells
     7.200 ns input delay at s_axil_wdata[0]
     0.575 ns cell input20642 (sg13g2_buf_1) A to X
     0.425 ns cell _115163_ (sg13g2_nand2_1) A to Y
     0.378 ns cell _169568_ (sg13g2_nand2b_2) A_N to Y
     0.333 ns cell rebuffer20228 (sg13g2_buf_2) A to X
   scan_shift slow hold: slack +0.201 ns, group clk, clock at start 2.517 ns and at end 2.752 ns
   scan_shift typ setup: slack +29.452 ns, group aclk, clock at start 1.795 ns and at end 1.629 ns
     from s_axil_wdata[0] (input port clocked by aclk)
     to u_regs.cfg_fit_if[17]$_SDFFE_PP0P_/D, data arrival 11.747 ns, required 41.199 ns, 16 cells
     7.200 ns input delay at s_axil_wdata[0]
     0.331 ns cell input20642 (sg13g2_buf_1) A to X
     0.242 ns cell _115163_ (sg13g2_nand2_1) A to Y
     0.222 ns cell _169568_ (sg13g2_nand2b_2) A_N to Y
     0.197 ns cell rebuffer20228 (sg13g2_buf_2) A to X
   scan_shift typ hold: slack +0.128 ns, group clk, clock at start 1.601 ns and at end 1.766 ns
   scan_shift fast setup: slack +30.597 ns, group aclk, clock at start 1.253 ns and at end 1.139 ns
     from s_axil_wdata[0] (input port clocked by aclk)
     to u_regs.cfg_fit_if[17]$_SDFFE_PP0P_/D, data arrival 10.174 ns, required 40.770 ns, 16 cells
     7.200 ns input delay at s_axil_wdata[0]
     0.188 ns cell input20642 (sg13g2_buf_1) A to X
     0.148 ns cell _115163_ (sg13g2_nand2_1) A to Y
     0.140 ns cell _169568_ (sg13g2_nand2b_2) A_N to Y
     0.119 ns cell rebuffer5050 (sg13g2_buf_1) A to X
   scan_shift fast hold: slack +0.051 ns, group clk, clock at start 1.122 ns and at end 1.208 ns


   Error: worst_paths.tcl, 26 worst_paths: constraints/no_such_mode.sdc is missing or empty
   Error: worst_paths.tcl, 50 worst_paths: /var/cache/sagato_build/h2_worst/mk/flow/reports/empty_layout.def holds no placed cells
   Error: worst_paths.tcl, 70 worst_paths: /var/cache/sagato_build/h2_worst/mk/flow/reports/no_clock.sdc creates no clock

