Worst paths of release 1.3
==========================

``scripts/worst_paths.tcl`` prints the worst setup and the worst hold path of
one mode at one corner, in a few lines each: start, end, slack, path group,
the clock arrival at both ends and the largest stages of the data path (cell
delays and wire delays, each with its instance or net). It loads that mode
and that corner alone, as sign-off's timing sessions do, so that the port
budgets count from that corner's mean clock arrival. It times with
propagated clocks, the SDC's derates on on-chip variation, and recovery,
removal and gated clock checks on, as sign-off does, and it takes the worst
path over every path group.

Running it
----------

The script runs from the checkout's root, as ``openroad -no_init -exit
scripts/worst_paths.tcl``, with these variables in the environment. The
constraints need ``HIERARCHY_PREFIX`` too (empty for ``sagato_rcp``).

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``WORST_DEF``
     - final DEF of the level
   * - ``WORST_SDC``
     - mode SDC, such as ``constraints/func.sdc``; the mode is its name
   * - ``WORST_CORNER``
     - ``slow``, ``typ`` or ``fast``
   * - ``WORST_SPEF``
     - wires of that corner; without it the script extracts nominal wires
       with the platform's rules and writes them beside the report
   * - ``WORST_REPORT``
     - report file; the full report of each path goes beside it
   * - ``WORST_STAGES``
     - stages listed for each path, 5 unless set
   * - ``THREADS``
     - threads of the session

.. list-table:: Liberty by corner
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
   * - ``slow``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - ``typ``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - ``fast``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

Cells come from the flow platform and SRAMs from the kit, as
``flow/settings.tcl`` sets them.

Release 1.3
-----------

The script ran on the release 1.3 layout (``build/flow/final.def``, sha256
575a61c6...) with the constraints of commit c872797, which equal those of
8c52c8d, and with sign-off's wires of each corner from the release run
(``build/signoff/sagato_rcp/parasitics`` of the ``release_1_3`` run), one
session for each mode and corner on one thread, 115 to 128 s each.

.. list-table:: Worst slack in ns, this script against sign-off (``release_1_3``)
   :header-rows: 1

   * - Mode, corner
     - Setup here
     - Setup, sign-off
     - Hold here
     - Hold, sign-off
   * - ``func`` slow
     - +0.366
     - +0.366
     - +0.201
     - +0.201
   * - ``func`` typ
     - +2.396
     - +2.396
     - +0.128
     - +0.128
   * - ``func`` fast
     - +2.912
     - +2.912
     - +0.051
     - +0.051
   * - ``scan_shift`` slow
     - +27.408
     - +27.408
     - +0.201
     - +0.201
   * - ``scan_shift`` typ
     - +29.452
     - +29.452
     - +0.128
     - +0.128
   * - ``scan_shift`` fast
     - +30.597
     - +30.597
     - +0.051
     - +0.051

Every slack equals sign-off's to the picosecond, and every path has the start
and end that sign-off's own report gives for it. A session in the working
tree, whose constraints take the hierarchy prefix from ``HIERARCHY_PREFIX``
(set empty), gave the same report for ``func`` at the fast corner.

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

The worst setup path in ``func`` at the slow corner is the read of trip 1's
previous-pulse store into its capture register, 6.789 ns of it the SRAM's
clock to output. At the typical and fast corners it runs from a ``scan_in``
port into the scan input of a register of trip 2's correlator, 4.0 ns of it
the port's budget, as sign-off also finds. In ``scan_shift`` it is the
register port's write data into ``u_regs.cfg_fit_if[17]``, through 16 cells
after its 7.2 ns budget. Every worst hold path ends at an SRAM input. At the
slow and typical corners it passes the delay cells with which the flow pads
those inputs. The worst hold paths of ``scan_shift`` are those of ``func``,
so only their first lines are kept above.

Other wires
-----------

With the wires that the clock tree and lane path checks use
(``build/flow/final_check.spef``), or with the script's own extraction, which
gives the same figures, the slacks move by up to 66 ps:

.. list-table:: ``func``, nominal wires against sign-off's, ns
   :header-rows: 1

   * - Corner
     - Setup, nominal
     - Setup, sign-off
     - Hold, nominal
     - Hold, sign-off
   * - slow
     - +0.385
     - +0.366
     - +0.187
     - +0.201
   * - fast
     - +2.846
     - +2.912
     - +0.069
     - +0.051

The nominal wires come from one extraction with the platform's rules and no
via resistance, used at every corner. Sign-off extracts with the same rules
but sets a resistance on each cut layer, and scales the capacitance of its
SPEF by the corner (1.12 at the slow corner, 0.88 at the fast one). With the
nominal wires the clock reaches the SRAM 87 ps earlier at the slow corner
(2.684 against 2.771 ns at ``u_trip[1].u_corr.u_prev.u_mem``), and the worst
hold path at the fast corner is another one, a scan link between two FIFO
entries (``u_stream.g_entry[6].word[19]`` to
``u_stream.g_entry[7].word[67]``, +0.069 ns), while sign-off's
(``u_unfold.store_addr[5]`` into the velocity store, +0.051 ns) is not the
worst there. Figures to hold against sign-off therefore need sign-off's
SPEFs.

Self-test
---------

A bad input must stop the script with exit status 1 and a message. Each of
these did:

.. code-block:: text

   Error: worst_paths.tcl, 26 worst_paths: constraints/no_such_mode.sdc is missing or empty
   Error: worst_paths.tcl, 50 worst_paths: /var/cache/sagato_build/h2_worst/mk/flow/reports/empty_layout.def holds no placed cells
   Error: worst_paths.tcl, 70 worst_paths: /var/cache/sagato_build/h2_worst/mk/flow/reports/no_clock.sdc creates no clock

Proposed ``Makefile`` rules
---------------------------

The rules below are proposed for the ``Makefile``; they are not in it. They
time the final layout on the clock check's wires, or on sign-off's SPEF when
``WORST_SPEF`` names it.

.. code-block:: make

   # worst setup and hold path of one mode at one corner, on the clock check's wires unless WORST_SPEF names others
   WORST_MODE ?= func
   WORST_CORNER ?= slow
   WORST_SPEF ?= $(FLOW_DIR)/final_check.spef
   define worst_paths
   	THREADS=$(TIMER_THREADS) WORST_DEF=$(1) WORST_SDC=$(2) WORST_CORNER=$(WORST_CORNER) WORST_SPEF=$(WORST_SPEF) \
   	WORST_REPORT=$(FLOW_DIR)/reports/worst_paths_$(3).rpt $(TIMER) scripts/worst_paths.tcl > $(FLOW_DIR)/logs/worst_paths_$(3).log 2>&1
   endef

   .PHONY: worst-paths worst-paths-selftest
   worst-paths: $(FLOW_DIR)/final_check.spef scripts/worst_paths.tcl
   	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
   	$(call worst_paths,$(FLOW_DIR)/final.def,constraints/$(WORST_MODE).sdc,$(WORST_MODE)_$(WORST_CORNER)) \
   		|| (tail -3 $(FLOW_DIR)/logs/worst_paths_$(WORST_MODE)_$(WORST_CORNER).log; exit 1)
   	cat $(FLOW_DIR)/reports/worst_paths_$(WORST_MODE)_$(WORST_CORNER).rpt

   # A mode SDC that does not exist, a layout without cells and a mode SDC without clocks must each stop the script.
   worst-paths-selftest: $(FLOW_DIR)/final_check.spef scripts/worst_paths.tcl
   	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
   	printf 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN $(DESIGN) ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\nEND DESIGN\n' \
   		> $(FLOW_DIR)/reports/empty_layout.def
   	printf 'set_load 0.010 [all_outputs]\n' > $(FLOW_DIR)/reports/no_clock.sdc
   	if $(call worst_paths,$(FLOW_DIR)/final.def,constraints/no_such_mode.sdc,missing_sdc); then \
   		echo "worst_paths passed a mode SDC that does not exist"; exit 1; fi
   	if $(call worst_paths,$(FLOW_DIR)/reports/empty_layout.def,constraints/func.sdc,empty_layout); then \
   		echo "worst_paths passed a layout without cells"; exit 1; fi
   	if $(call worst_paths,$(FLOW_DIR)/final.def,$(FLOW_DIR)/reports/no_clock.sdc,no_clock); then \
   		echo "worst_paths passed a mode SDC without clocks"; exit 1; fi
   	grep -h "worst_paths: " $(FLOW_DIR)/logs/worst_paths_missing_sdc.log $(FLOW_DIR)/logs/worst_paths_empty_layout.log \
   		$(FLOW_DIR)/logs/worst_paths_no_clock.log

Not checked
-----------

The script was run on the release 1.3 layout only, not on ``sagato_rcp_t1``.
It does not read sign-off's patched copy of the 512x64 Liberty (whose read
data capacitance limit is mended), which changes no delay. It reports the
one worst path of each check, not the worst path of each group or clock.
