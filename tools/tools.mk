SYNTHESIS = gatesyn tools/synth.tcl
ROUTER = laypnr -exit

# netlist, cell count and area from the file list
$(SYNTH_DIR)/$(DESIGN).v: $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(CONSTRAINTS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(RTL_LIST) $(SYNTH_DIR) $(THREADS) $(DESIGN) $(SYNTH_PARAMETERS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	! grep "SDC-002" $(SYNTH_DIR)/synth.log

# one layout stage, from the database of the one before
define run_stage
	mkdir -p $(FLOW_DIR)/logs
	$(ROUTER) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || (tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1)
endef

# gate netlist of a layout database
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	mkdir -p $(FLOW_DIR)/logs
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(ROUTER) -no_init -threads 4 /dev/stdin > $(FLOW_DIR)/logs/$*_netlist.log 2>&1 \
		|| (rm -f $@; tail -20 $(FLOW_DIR)/logs/$*_netlist.log; exit 1)

# scan shift through the chains, built from Verilator's options and the C++ harness
SCAN_SHIFT_SIM = poppy verilate

# four-state simulation, and the equivalence proof against the RTL
FOUR_STATE_SIM = poppy sim -nospecify --threads 4 --top four_state_sim
RESET_TEAR_SIM = poppy sim -nospecify --threads 4 --top reset_tear_sim
EQUIVALENCE = python3 tools/eqcheck_job.py --wall 480 --tries 16
