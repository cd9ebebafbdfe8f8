# The level to build: sagato_rcp in build/, the derivative sagato_rcp_t1 (TRIPS = 1) in build/sagato_rcp_t1/
LEVEL ?= sagato_rcp
DESIGN := $(LEVEL)
BUILD := $(if $(filter sagato_rcp,$(LEVEL)),build,build/$(LEVEL))
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
ifeq ($(wildcard $(SIGNOFF_CONFIG)),)
$(error no level $(LEVEL): $(SIGNOFF_CONFIG) is missing)
endif
# the instance prefix of the level, from its configuration, for constraints and checks
ifneq ($(shell grep -c '^prefix = "[^"]*"$$' $(SIGNOFF_CONFIG)),1)
$(error $(SIGNOFF_CONFIG) must set prefix once in its [vars])
endif
HIERARCHY_PREFIX := $(shell sed -n 's/^prefix = "\([^"]*\)"$$/\1/p' $(SIGNOFF_CONFIG))
export LEVEL HIERARCHY_PREFIX
TRIPS ?= 2
SYNTH_PARAMETERS := $(if $(filter sagato_rcp,$(LEVEL)),TRIPS=$(TRIPS))
PIN_FILE := $(if $(filter sagato_rcp,$(LEVEL)),flow/pins.tsv,flow/levels/$(LEVEL)_pins.tsv)
THREADS ?= 8
export THREADS

RTL_LIST ?= rtl/files.f
RTL_SOURCES := $(wildcard $(dir $(RTL_LIST))*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SCRIPTS := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/setup.tcl signoff/$(LEVEL).toml
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
export FLOW_DIR
PYTHON ?= $(PYTHON_EXE)
TIMER ?= openroad -no_init -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# empty cells that the SRAM layouts place on purpose
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
MODES := func scan_shift

.PHONY: synth floorplan place cts route gds check-floorplan check-floorplan-selftest check-clocks \
	check-clocks-selftest check-lane-paths check-lane-paths-selftest check-unrouted check-unrouted-selftest \
	check-topmetal2 check-masks check-pins check-pins-selftest check-spares check-spares-selftest clean

synth: $(SYNTH_DIR)/$(DESIGN).v

floorplan: $(FLOW_DIR)/3_pdn.odb

place: $(FLOW_DIR)/4_place.odb

cts: $(FLOW_DIR)/5_cts.odb

route: $(FLOW_DIR)/6_route.odb

gds: $(FLOW_DIR)/$(DESIGN).gds

include tools/tools.mk

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl $(PIN_FILE) $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl
	$(call run_stage,scan)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl
	$(call run_stage,pdn)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/spares.tcl flow/chains.tcl
	$(call run_stage,place)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl
	$(call run_stage,cts)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl
	$(call run_stage,route)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_route.odb flow/eco.tcl flow/eco_timing.tcl
	$(call run_stage,eco)

# the database that finish reads, another one after a metal-only ECO
FINISH_FROM ?= 7_eco
export FINISH_FROM

$(FLOW_DIR)/final.def: $(FLOW_DIR)/$(FINISH_FROM).odb flow/finish.tcl
	$(call run_stage,finish)

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def ;

# the kit's cell and SRAM layouts in place of their LEF views
$(FLOW_DIR)/$(DESIGN).gds: $(FLOW_DIR)/final.def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(MACROS),--lef $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef) \
		--gds $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_DIR)/sg13g2_sram/gds/$(macro).gds) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/gds.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/gds.log

# Metal-only ECO: the edits of ECO_FILE on the routed layout in ECO_FROM, finished and streamed in ECO_DIR by the
# rules above. The stage only reads ECO_FROM.
ECO_FILE ?=
ECO_FROM ?= $(FLOW_DIR)
ECO_DIR ?= $(BUILD)/eco
# the flow folder that the level's rehearsal configuration reads
REHEARSAL_DIR := $(BUILD)/rehearsal
REHEARSAL_CONFIG := $(if $(filter sagato_rcp,$(LEVEL)),signoff/rehearsal.toml,signoff/$(LEVEL)_rehearsal.toml)
REHEARSAL_ECO := $(if $(filter sagato_rcp,$(LEVEL)),eco/rehearsal.eco,eco/$(LEVEL)_rehearsal.eco)

.PHONY: metal-eco metal-eco-selftest metal-eco-timing-selftest rehearsal

# the flow folder $(3) from the edits $(2) on the routed layout in $(1)
define run_metal_eco
	$(MAKE) FLOW_DIR=$(3) ECO_FROM=$(1) ECO_FILE=$(2) FINISH_FROM=8_metal_eco $(3)/final.def $(3)/$(DESIGN).gds
endef

metal-eco: $(ECO_FROM)/7_eco.odb
	$(call run_metal_eco,$(ECO_FROM),$(ECO_FILE),$(ECO_DIR))

$(FLOW_DIR)/8_metal_eco.odb: $(ECO_FROM)/7_eco.odb $(ECO_FILE) flow/metal_eco.tcl flow/eco_timing.tcl $(FLOW_SCRIPTS) \
		$(CONSTRAINTS)
	mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(ECO_FROM) ECO_DIR=$(FLOW_DIR) ECO_FILE=$(ECO_FILE) $(ROUTER) flow/metal_eco.tcl \
		> $(FLOW_DIR)/logs/metal_eco.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/metal_eco.log; exit 1)
	grep -E "^(cells added|router DRC|nets rerouted)" $(FLOW_DIR)/reports/metal_eco.rpt

# A file of faulty edits on the layout with spares must stop the stage, with every fault listed.
metal-eco-selftest: $(FLOW_DIR)/7_eco.odb flow/metal_eco.tcl
	mkdir -p $(BUILD)/metal_eco_selftest/logs
	if FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(BUILD)/metal_eco_selftest ECO_FILE=tests/cases/metal_eco/faults.eco \
		$(ROUTER) flow/metal_eco.tcl > $(BUILD)/metal_eco_selftest/logs/metal_eco.log 2>&1; then \
		echo "metal_eco passed faulty edits"; exit 1; fi
	grep "^17 faults in the edits" $(BUILD)/metal_eco_selftest/reports/metal_eco.rpt

# Edits that miss setup must stop the stage after routing, with the missed scenes listed and nothing written. The
# names in the file belong to the sagato_rcp release layout.
metal-eco-timing-selftest: $(FLOW_DIR)/7_eco.odb flow/metal_eco.tcl flow/eco_timing.tcl
	rm -rf $(BUILD)/metal_eco_timing_selftest
	mkdir -p $(BUILD)/metal_eco_timing_selftest/logs
	if FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(BUILD)/metal_eco_timing_selftest ECO_FILE=tests/cases/metal_eco/late_copy.eco \
		$(ROUTER) flow/metal_eco.tcl > $(BUILD)/metal_eco_timing_selftest/logs/metal_eco.log 2>&1; then \
		echo "metal_eco passed edits that miss setup"; exit 1; fi
	test ! -e $(BUILD)/metal_eco_timing_selftest/8_metal_eco.odb
	grep -A1 "^metal_eco: FAIL, timing after the edits misses" $(BUILD)/metal_eco_timing_selftest/reports/metal_eco.rpt \
		| grep -E "^  func +slow +setup WNS +-"

# a spare flip-flop behind its group's clock gate on the release layout, judged against it
rehearsal: $(FLOW_DIR)/final.def
	$(call run_metal_eco,$(FLOW_DIR),$(REHEARSAL_ECO),$(REHEARSAL_DIR))
	$(MAKE) FLOW_DIR=$(REHEARSAL_DIR) ECO_FROM=$(FLOW_DIR) ECO_FILE=$(REHEARSAL_ECO) FINISH_FROM=8_metal_eco \
		MASKS_FROM=$(FLOW_DIR) check-masks check-spares
	signoff run $(REHEARSAL_CONFIG) -j $(LAYOUT_CORES) --only frozen,equiv,timing --out $(BUILD)/signoff/rehearsal

# timing checks of the project's own run side by side in CI, on two threads each
TIMER_THREADS := 2

# clock tree at every corner, one session a mode, on wires extracted once from the final DEF
define check_clocks
	THREADS=$(TIMER_THREADS) CLOCK_CHECK_DEF=$(FLOW_DIR)/final.def CLOCK_CHECK_MODE=$(1) CLOCK_CHECK_SDC=constraints/$(1).sdc \
	CLOCK_CHECK_SPEF=$(FLOW_DIR)/final_check.spef CLOCK_CHECK_REPORT=$(FLOW_DIR)/reports/clock_tree_$(1)$(2).rpt $(3) \
	$(TIMER) scripts/check_clock_tree.tcl > $(FLOW_DIR)/logs/check_clock_tree_$(1)$(2).log 2>&1
endef

# wires extracted once from the final DEF, for the clock tree and lane path checks side by side
$(FLOW_DIR)/final_check.spef: $(FLOW_DIR)/final.def scripts/extract_check_spef.tcl
	mkdir -p $(FLOW_DIR)/logs
	CHECK_DEF=$< CHECK_SPEF=$@.tmp $(TIMER) scripts/extract_check_spef.tcl > $(FLOW_DIR)/logs/final_check_spef.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/logs/final_check_spef.log; exit 1)
	mv $@.tmp $@

check-clocks: $(FLOW_DIR)/final_check.spef scripts/check_clock_tree.tcl
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	status=0; for mode in $(MODES); do \
		$(call check_clocks,$$mode) || status=1; \
		tail -1 $(FLOW_DIR)/logs/check_clock_tree_$$mode.log; \
	done; exit $$status

# A clock-pin limit of 20 ps at the typical corner, an SDC clock path limit of 30 ps and a design-wide slew limit of
# 30 ps, which the tree can't meet, and a port group that matches no port must each fail the check.
check-clocks-selftest: $(FLOW_DIR)/final_check.spef scripts/check_clock_tree.tcl
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	printf 'set_max_transition -clock_path 0.030 [all_clocks]\n' > $(FLOW_DIR)/reports/tight_clock_path.sdc
	printf 'set_max_transition 0.030 [current_design]\n' > $(FLOW_DIR)/reports/tight_design.sdc
	if $(call check_clocks,func,_tight_pin,CLOCK_CHECK_SLEW_PS=20); then \
		echo "check_clock_tree passed a clock-pin limit that the tree breaks"; exit 1; fi
	if $(call check_clocks,func,_tight_sdc,CLOCK_CHECK_EXTRA_SDC=$(FLOW_DIR)/reports/tight_clock_path.sdc); then \
		echo "check_clock_tree passed an SDC limit that the tree breaks"; exit 1; fi
	if $(call check_clocks,func,_tight_design,CLOCK_CHECK_EXTRA_SDC=$(FLOW_DIR)/reports/tight_design.sdc); then \
		echo "check_clock_tree passed a slew limit that the tree breaks"; exit 1; fi
	if $(call check_clocks,func,_no_match,CLOCK_CHECK_PORTS='rx_* no_such_port*'); then \
		echo "check_clock_tree passed a port group that matches no port"; exit 1; fi
	grep -c "^FAIL" $(FLOW_DIR)/reports/clock_tree_func_tight_pin.rpt $(FLOW_DIR)/reports/clock_tree_func_tight_sdc.rpt
	grep -m1 "^FAIL .*slew limit of the libraries or the SDC broken" $(FLOW_DIR)/reports/clock_tree_func_tight_design.rpt
	grep "^FAIL port group no_such_port\* matches no port" $(FLOW_DIR)/reports/clock_tree_func_no_match.rpt

# lane enable and NCO word paths at both corners, on the wires extracted for the clock tree check
define check_lane_paths
	THREADS=$(TIMER_THREADS) LANE_CHECK_DEF=$(FLOW_DIR)/final.def LANE_CHECK_SDC=constraints/func.sdc \
	LANE_CHECK_SPEF=$(FLOW_DIR)/final_check.spef LANE_CHECK_REPORT=$(FLOW_DIR)/reports/lane_paths$(1).rpt $(2) \
	$(TIMER) scripts/check_lane_paths.tcl > $(FLOW_DIR)/logs/check_lane_paths$(1).log 2>&1
endef

check-lane-paths: $(FLOW_DIR)/final_check.spef scripts/check_lane_paths.tcl
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call check_lane_paths) || (grep "^FAIL" $(FLOW_DIR)/reports/lane_paths.rpt; tail -3 $(FLOW_DIR)/logs/check_lane_paths.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/check_lane_paths.log

# A multicycle path through the register that validates the staged words, and a word register pattern that
# matches nothing, must each fail the check.
check-lane-paths-selftest: $(FLOW_DIR)/final_check.spef scripts/check_lane_paths.tcl
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	printf 'set_multicycle_path 2 -setup -through [get_pins {$(HIERARCHY_PREFIX)u_fit.staged_valid*/Q}]\n' > $(FLOW_DIR)/reports/advance_multicycle.sdc
	if $(call check_lane_paths,_multicycle,LANE_CHECK_EXTRA_SDC=$(FLOW_DIR)/reports/advance_multicycle.sdc); then \
		echo "check_lane_paths passed a multicycle path on the lane advance"; exit 1; fi
	if $(call check_lane_paths,_no_match,LANE_CHECK_WORDS='u_fit.staged_theta* u_fit.no_such_word*'); then \
		echo "check_lane_paths passed a pattern that matches nothing"; exit 1; fi
	grep "^FAIL group advance: exception set_multicycle_path" $(FLOW_DIR)/reports/lane_paths_multicycle.rpt
	grep "^FAIL word register pattern u_fit.no_such_word\* matches nothing" $(FLOW_DIR)/reports/lane_paths_no_match.rpt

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

# Every signal net of the final layout has wires; the self-test takes the wires of one net away.
check-unrouted: $(FLOW_DIR)/final.def scripts/check_unrouted.tcl
	mkdir -p $(FLOW_DIR)/logs
	THREADS=$(TIMER_THREADS) UNROUTED_DEF=$< $(TIMER) scripts/check_unrouted.tcl > $(FLOW_DIR)/logs/check_unrouted.log 2>&1 \
		|| (tail -5 $(FLOW_DIR)/logs/check_unrouted.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/check_unrouted.log

check-unrouted-selftest: $(FLOW_DIR)/final.def scripts/check_unrouted.tcl
	mkdir -p $(FLOW_DIR)/logs
	if THREADS=$(TIMER_THREADS) UNROUTED_DEF=$< UNROUTED_BREAK=1 $(TIMER) scripts/check_unrouted.tcl \
		> $(FLOW_DIR)/logs/check_unrouted_selftest.log 2>&1; then \
		echo "check_unrouted passed a net without wires"; exit 1; fi
	grep "^check_unrouted: FAIL, 1 of" $(FLOW_DIR)/logs/check_unrouted_selftest.log

# Spare groups of the final layout against the plan: the reach of every kind from the rows, the mix of each group,
# FIXED placement and tied inputs. The spares that the ECO took are left out, and the reach of the rest is
# reported. The self-test takes away the group whose loss leaves the largest hole, and moves
# one spare to PLACED, in copies under spares_selftest.
check-spares: $(FLOW_DIR)/final.def scripts/check_spares.py flow/settings.tcl flow/levels/$(LEVEL).tcl $(ECO_FILE)
	mkdir -p $(FLOW_DIR)/logs
	python3 scripts/check_spares.py $(if $(ECO_FILE),--eco $(ECO_FILE)) $< > $(FLOW_DIR)/logs/check_spares.log 2>&1 \
		|| (grep "^FAIL" $(FLOW_DIR)/logs/check_spares.log | head -20; tail -1 $(FLOW_DIR)/logs/check_spares.log; exit 1)
	grep "^NOTE" $(FLOW_DIR)/logs/check_spares.log || true
	tail -1 $(FLOW_DIR)/logs/check_spares.log

# on a layout whose spares are all free
check-spares-selftest: $(FLOW_DIR)/final.def scripts/check_spares.py flow/settings.tcl flow/levels/$(LEVEL).tcl
	mkdir -p $(FLOW_DIR)/logs
	python3 scripts/check_spares.py --selftest --out $(FLOW_DIR)/spares_selftest $< \
		> $(FLOW_DIR)/logs/check_spares_selftest.log 2>&1 || (tail -8 $(FLOW_DIR)/logs/check_spares_selftest.log; exit 1)
	grep "^selftest: .*caught" $(FLOW_DIR)/logs/check_spares_selftest.log
	grep "^selftest: no_such_spare: exit 1, caught" $(FLOW_DIR)/logs/check_spares_selftest.log
	tail -1 $(FLOW_DIR)/logs/check_spares_selftest.log

# The final pins equal the pin file shape for shape; the self-test moves one pin by a track.
check-pins: $(FLOW_DIR)/final.def scripts/check_pins.py $(PIN_FILE)
	python3 scripts/check_pins.py --pins $(PIN_FILE) --def $<

check-pins-selftest: $(FLOW_DIR)/final.def scripts/check_pins.py $(PIN_FILE)
	python3 scripts/check_pins.py --pins $(PIN_FILE) --def $< --selftest $(FLOW_DIR)/pins_selftest

# GDS layers whose shapes differ from the layout in MASKS_FROM, with the masks that they need; only metal and via
# may differ. The self-test moves one cell and takes away one wire in copies of that layout.
MASKS_FROM ?= $(BUILD)/flow
check-masks: $(FLOW_DIR)/$(DESIGN).gds $(MASKS_FROM)/$(DESIGN).gds scripts/gds_layer_diff.py
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(PYTHON) scripts/gds_layer_diff.py --selftest $(MASKS_FROM)/$(DESIGN).gds --top $(DESIGN) --lyp $(PLATFORM_DIR)/sg13g2.lyp \
		--work $(FLOW_DIR)/gds_diff_selftest > $(FLOW_DIR)/logs/gds_diff_selftest.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/logs/gds_diff_selftest.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/gds_diff_selftest.log
	$(PYTHON) scripts/gds_layer_diff.py $(MASKS_FROM)/$(DESIGN).gds $(FLOW_DIR)/$(DESIGN).gds --top $(DESIGN) \
		--lyp $(PLATFORM_DIR)/sg13g2.lyp --metal-only > $(FLOW_DIR)/reports/masks.rpt 2>&1 \
		|| (cat $(FLOW_DIR)/reports/masks.rpt; exit 1)
	cat $(FLOW_DIR)/reports/masks.rpt

check-topmetal2: $(FLOW_DIR)/$(DESIGN).gds scripts/check_topmetal2.py
	$(PYTHON) scripts/check_topmetal2.py --selftest
	$(PYTHON) scripts/check_topmetal2.py --top $(DESIGN) $<

# Cells, spares and SRAMs of the routed layout over the core, at 66% within 1%; the self-test takes a tenth of the
# cells away. sagato_rcp's outline was frozen before this rule (signoff/pending).
.PHONY: check-utilization
check-utilization: $(FLOW_DIR)/final.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --routed $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --routed-selftest $(FLOW_DIR)/final.def | grep "^selftest: a tenth of the cells taken away: caught"

check-floorplan: $(FLOW_DIR)/4_place.odb scripts/check_floorplan.py flow/levels/$(LEVEL).tcl
	python3 scripts/check_floorplan.py $(FLOW_DIR)/4_place.def

check-floorplan-selftest: $(FLOW_DIR)/4_place.odb scripts/check_floorplan.py flow/levels/$(LEVEL).tcl
	mkdir -p $(FLOW_DIR)/logs
	python3 scripts/check_floorplan.py --selftest $(FLOW_DIR)/4_place.def > $(FLOW_DIR)/logs/check_floorplan_selftest.log 2>&1 \
		|| (tail -10 $(FLOW_DIR)/logs/check_floorplan_selftest.log; exit 1)
	grep "^selftest: a store of the plan that matches no macro: caught" $(FLOW_DIR)/logs/check_floorplan_selftest.log
	tail -1 $(FLOW_DIR)/logs/check_floorplan_selftest.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# checks that need no layout
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test-model function ci picture check-route layout-signoff signoff signoff-whole own-checks

# cores of the sign-off runs, pinned so that runs side by side fit the machine
FUNCTION_CORES := 3
LAYOUT_CORES := 5
SIGNOFF_CORES := 10

test-model:
	python3 -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# constraints and taps of the placed layout in every mode and corner, before the clock tree
EARLY_CORES := 2

.PHONY: early
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_CORES) --early $(FLOW_DIR)/4_place.def --out $(BUILD)/signoff/early

# what every landing runs
# router DRC, antennas and slack of the routed layout, against signoff/pending
check-route: $(FLOW_DIR)/final.def
	python3 tools/check_route_logs.py --selftest
	python3 tools/check_route_logs.py --logs $(FLOW_DIR)/logs --design $(DESIGN)

# what one level alone has: sagato_rcp's proof against release 1.4, the derivative's routed utilization
LEVEL_FUNCTION_CHECKS := $(if $(filter sagato_rcp,$(LEVEL)),prove-release prove-release-selftest)
LEVEL_LAYOUT_CHECKS := $(if $(filter sagato_rcp,$(LEVEL)),,check-utilization)
LEVEL_CHECKS := $(LEVEL_FUNCTION_CHECKS) $(LEVEL_LAYOUT_CHECKS)

# each level's function group runs beside its synthesis and layout, and the checks of the routed layout run side
# by side
CI_FUNCTION := test-model function four-state-selftest $(LEVEL_FUNCTION_CHECKS) power-breakdown-selftest \
	reset-tear reset-tear-selftest
CI_LAYOUT := check-floorplan check-floorplan-selftest check-route check-unrouted check-unrouted-selftest \
	check-pins check-pins-selftest check-spares check-spares-selftest \
	layout-signoff equiv equiv-selftest \
	scan-sim scan-sim-selftest four-state check-topmetal2 check-clocks check-clocks-selftest check-lane-paths \
	check-lane-paths-selftest $(LEVEL_LAYOUT_CHECKS)

# Four tracks share the 15 cores: both function groups on FUNCTION_CORES each, and both layouts, each built on
# CI_THREADS threads. The early sign-off starts beside the clock tree, and the checks of the routed layout run
# CI_CHECK_JOBS at a time, each as soon as what it reads is written.
CI_THREADS := 4
CI_CHECK_JOBS := 5

.PHONY: ci-function ci-layout ci-derivative ci-derivative-layout

ci:
	$(MAKE) --output-sync=target -j4 ci-function ci-layout ci-derivative ci-derivative-layout

ci-function:
	$(MAKE) $(CI_FUNCTION)

# The derivative's bench, coverage and mutants, then the mutant unit tests, which serve both levels. They take 8 to
# 14 minutes, so they run here, in the shorter function track. The model's tests serve both levels too.
ci-derivative:
	$(MAKE) LEVEL=sagato_rcp_t1 function reset-tear
	$(MAKE) mutant-tests

ci-derivative-layout:
	$(MAKE) LEVEL=sagato_rcp_t1 ci-layout

ci-layout:
	$(MAKE) THREADS=$(CI_THREADS) synth place
	$(MAKE) --output-sync=target -j$(CI_CHECK_JOBS) THREADS=$(CI_THREADS) early $(CI_LAYOUT)

# Sign-off checks of the routed layout that CI can afford. drc, lvs, routing, rtl, gatesim, power and ir run in
# the whole run only; in CI the router's DRC count and check-unrouted stand in for routing.
LAYOUT_CHECKS := structure,crossings,placement,macros,grid,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions

layout-signoff: $(FLOW_DIR)/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_CORES) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout

# The whole sign-off and every check of the project's own, from synthesis to GDS; fails when any of them fails.
# SIGNOFF_FLAGS takes --record or --release.
OWN_CHECKS := check-floorplan check-floorplan-selftest check-route check-pins check-pins-selftest check-spares \
	check-spares-selftest equiv equiv-selftest scan-sim scan-sim-selftest \
	four-state four-state-selftest check-topmetal2 check-clocks check-clocks-selftest check-lane-paths \
	check-lane-paths-selftest mutant-tests power-breakdown-selftest reset-tear reset-tear-selftest $(LEVEL_CHECKS)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) synth gds
	$(MAKE) -k --output-sync=target -j2 signoff-whole own-checks

signoff-whole:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# layout pictures for the documents, placed and routed
FIGURE_PREFIX := $(if $(filter sagato_rcp,$(LEVEL)),,$(LEVEL)_)
picture: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/final.def
	mkdir -p $(BUILD)/pictures
	for stage in 4_place:placed final:routed; do \
		DEF=$(FLOW_DIR)/$${stage%%:*}.def PNG=$(BUILD)/pictures/$${stage##*:}.png QT_QPA_PLATFORM=offscreen \
			openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/$${stage##*:}.log 2>&1 || exit 1; \
		convert $(BUILD)/pictures/$${stage##*:}.png -resize 800x -colors 64 doc/figures/$(FIGURE_PREFIX)$${stage##*:}.png || exit 1; \
	done

# checks of the last netlist of the flow
CHECK_NETLIST ?= $(FLOW_DIR)/final.v
CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4

.PHONY: scan-sim scan-sim-selftest four-state four-state-selftest equiv equiv-selftest

scan-sim: $(CHECK_NETLIST) $(ECO_FILE)
	python3 scripts/scan_shift_sim.py --simulator "$(SCAN_SHIFT_SIM)" $(CHECK_NETLIST) $(if $(ECO_FILE),--eco $(ECO_FILE)) \
		--out $(CHECK_DIR)/scan_shift --jobs $(CHECK_THREADS)

# a broken chain, and a spare prefix that matches no cell, must each fail
scan-sim-selftest: $(CHECK_NETLIST) $(ECO_FILE)
	python3 scripts/scan_shift_sim.py --simulator "$(SCAN_SHIFT_SIM)" --selftest $(CHECK_NETLIST) $(if $(ECO_FILE),--eco $(ECO_FILE)) \
		--out $(CHECK_DIR)/scan_shift_selftest --jobs $(CHECK_THREADS)
	mkdir -p $(CHECK_DIR)
	if python3 scripts/scan_shift_sim.py --simulator "$(SCAN_SHIFT_SIM)" --spare-prefix no_such_spare_ $(CHECK_NETLIST) \
		--out $(CHECK_DIR)/scan_shift_no_match --jobs $(CHECK_THREADS) > $(CHECK_DIR)/scan_shift_no_match.log 2>&1; then \
		echo "scan_shift_sim passed a spare prefix that matches no cell"; exit 1; fi
	grep "^SCAN SHIFT FAIL: spare prefix no_such_spare_ matches no cell" $(CHECK_DIR)/scan_shift_no_match.log

four-state: $(CHECK_NETLIST)
	python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIM)" --out $(CHECK_DIR)/four_state/rtl
	python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIM)" --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/four_state/netlist

# an unknown output after reset, and a netlist without the level's top, must each fail
four-state-selftest:
	python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIM)" --selftest --out $(CHECK_DIR)/four_state/selftest
	mkdir -p $(CHECK_DIR)/four_state
	if python3 scripts/four_state_sim.py --simulator "$(FOUR_STATE_SIM)" --netlist scripts/scan_shift_sim.v \
		--out $(CHECK_DIR)/four_state/no_top > $(CHECK_DIR)/four_state/no_top.log 2>&1; then \
		echo "four_state_sim passed a netlist without the top"; exit 1; fi
	grep "^FOUR STATE FAIL: no module $(DESIGN) in" $(CHECK_DIR)/four_state/no_top.log

# Each reset alone, a little before a clk or aclk edge at which a register that the other domain reads would change,
# with every register whose input the assertion changes taking its old or its new value bit by bit. Release 1.4's
# RTL, read from git, must fail the records, committed set and STATUS checks.
RESET_TEAR_BASE := 09429b5
RESET_TEAR_DIR := $(CHECK_DIR)/reset_tear

.PHONY: reset-tear reset-tear-selftest

reset-tear:
	rm -rf $(RESET_TEAR_DIR)/rtl
	python3 scripts/reset_tear.py --simulator "$(RESET_TEAR_SIM)" --out $(RESET_TEAR_DIR)/rtl

reset-tear-selftest:
	rm -rf $(RESET_TEAR_DIR)/selftest
	python3 scripts/reset_tear.py --simulator "$(RESET_TEAR_SIM)" --selftest $(RESET_TEAR_BASE) \
		--out $(RESET_TEAR_DIR)/selftest

# the spare flip-flops that a metal-only ECO took, paired by name with the RTL registers that they hold
ECO_REGISTERS ?=

equiv: $(CHECK_NETLIST) $(ECO_REGISTERS)
	$(EQUIVALENCE) $(CHECK_NETLIST) $(if $(ECO_REGISTERS),--registers $(ECO_REGISTERS)) --out $(CHECK_DIR)/equiv \
		--threads $(CHECK_THREADS)

# The broken gate feeds a register-port output register, which a few aclk cycles after reset show; one in front of
# u_ctrl.freq[0] or m_axis_tvalid differs only after a whole radial, and the prover gave no answer there.
# A port pattern that matches no gate's register must fail too.
equiv-selftest: $(CHECK_NETLIST) $(ECO_REGISTERS)
	$(EQUIVALENCE) --selftest --selftest-port 's_axil_*' $(CHECK_NETLIST) \
		$(if $(ECO_REGISTERS),--registers $(ECO_REGISTERS)) --out $(CHECK_DIR)/equiv_selftest --threads $(CHECK_THREADS)
	if $(EQUIVALENCE) --selftest --selftest-port 'no_such_port*' $(CHECK_NETLIST) --out $(CHECK_DIR)/equiv_no_match \
		--threads $(CHECK_THREADS) > $(CHECK_DIR)/equiv_no_match.log 2>&1; then \
		echo "the equivalence self-test passed a port pattern that matches nothing"; exit 1; fi
	grep "^EQUIVALENCE FAIL: no gate of a dual pair drives" $(CHECK_DIR)/equiv_no_match.log

# The RTL against release 1.4's (ad89976, whose RTL is that of release 1.3), register by register, with each clock
# gate taken as an enable. The registers that release 1.5 changes, adds or removes, and those whose next state reads
# them, are listed with their reasons in RELEASE_CHANGES and left out. Every other register, output and SRAM input
# must pair and prove.
RELEASE_BASE := ad89976
RELEASE_CHANGES := scripts/prove_release_changes.txt
PROVE_RELEASE_DIR := build/prove_release

.PHONY: prove-release prove-release-selftest

prove-release: scripts/prove_release.py $(RELEASE_CHANGES)
	python3 scripts/prove_release.py --base $(RELEASE_BASE) --changes $(RELEASE_CHANGES) --kit $(KIT_DIR) \
		--out $(PROVE_RELEASE_DIR) --jobs 2 --timeout 1200

# A gate that misses a write, a changed register, a gate output on data and an added register outside the list
# must each fail, and so must a list with an unparsed line, an entry that matches nothing or an entry that proves.
prove-release-selftest: scripts/prove_release.py $(RELEASE_CHANGES)
	python3 scripts/prove_release.py --base $(RELEASE_BASE) --changes $(RELEASE_CHANGES) --kit $(KIT_DIR) \
		--out $(PROVE_RELEASE_DIR)/selftest --jobs 4 --timeout 1800 --selftest

# The power breakdown's units below the level's prefix; a unit that matches no instance, a wrong prefix and
# tables that do not add up must each fail.
.PHONY: power-breakdown-selftest
power-breakdown-selftest:
	python3 scripts/power_breakdown.py --selftest

# unit tests and proofs of the mutants that the bench can't see, each on the RTL and on its patched copy
.PHONY: mutant-tests

mutant-tests:
	python3 scripts/mutant_tests.py --out $(CHECK_DIR)/mutant_tests

# views of the signed-off layout for a top: abstract, timing models, wires, netlist and constraints, each read back
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS := 2
VIEW_CORNERS := slow typ fast
# a model's slack may exceed the flat block's by VIEWS_OPTIMISM and fall short of it by VIEWS_PESSIMISM, in ns
VIEWS_OPTIMISM := 0.010
VIEWS_PESSIMISM := 0.100
# pessimism that the margins add to each check of a model, in ns
VIEWS_ALLOWANCE := 0.020
VIEWS_SCRIPTS := scripts/views_common.tcl scripts/views_abstract.tcl scripts/views_parasitics.tcl scripts/views_sdc.tcl \
	scripts/views_timing.tcl scripts/compare_views.tcl scripts/views_margins.py scripts/check_view_gds.py

.PHONY: views views-selftest

define run_view
	THREADS=$(VIEWS_THREADS) VIEWS_DEF=$(FLOW_DIR)/final.def VIEWS_SPEF_PREFIX=$(VIEWS_DIR)/$(DESIGN) $(2) $(3) \
		> $(VIEWS_DIR)/logs/$(1).log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1)
endef

# mode, corner, Liberty, report, table of differences, limits ("none" to measure only), if not the block's, LEF,
# and, if not the views' work folder, the folder of the model SDC and the flat block's port timing
define compare_view
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LEF=$(or $(7),$(VIEWS_DIR)/$(DESIGN).lef) VIEWS_LIBERTY=$(3) \
	VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_SDC=$(or $(8),$(VIEWS_DIR)/work)/model_$(1).sdc \
	VIEWS_PORT_TIMING=$(or $(8),$(VIEWS_DIR)/work)/ports_$(1)_$(2).tsv VIEWS_WORK=$(dir $(4))work VIEWS_REPORT=$(4) \
	VIEWS_DIFFERENCES=$(5) VIEWS_LIMITS="$(6)"
endef

# Sessions side by side run on one thread each: the two modes' SDC sessions, then both modes' timing at each
# corner. Each model is written raw, measured against the flat block, given its margins and compared again.
views: $(VIEWS_SCRIPTS)
	for file in final.def final.v $(DESIGN).gds; do \
		test -s $(FLOW_DIR)/$$file || { echo "views: $(FLOW_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work/raw
	cp $(FLOW_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	$(call run_view,abstract,VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef,$(ROUTER) scripts/views_abstract.tcl)
	$(call run_view,parasitics,,$(TIMER) scripts/views_parasitics.tcl)
	pids=""; for mode in $(MODES); do \
		( $(call run_view,sdc_$$mode,THREADS=1 VIEWS_MODE=$$mode VIEWS_MODE_SDC=constraints/$$mode.sdc \
			VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc VIEWS_MODEL_SDC=$(VIEWS_DIR)/work/model_$$mode.sdc,$(TIMER) scripts/views_sdc.tcl) ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for corner in $(VIEW_CORNERS); do \
		pids=""; for mode in $(MODES); do \
			( $(call run_view,timing_$${mode}_$$corner,THREADS=1 VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_SDC=$(VIEWS_DIR)/work/model_$$mode.sdc \
				VIEWS_LIBERTY=$(VIEWS_DIR)/work/raw/$(DESIGN)_$${mode}_$$corner.lib \
				VIEWS_PORT_TIMING=$(VIEWS_DIR)/work/ports_$${mode}_$$corner.tsv,$(TIMER) scripts/views_timing.tcl) ) & pids="$$pids $$!"; \
		done; status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0 || exit 1; \
	done
	$(PYTHON) scripts/check_view_gds.py --gds $(VIEWS_DIR)/$(DESIGN).gds --lef $(VIEWS_DIR)/$(DESIGN).lef --top $(DESIGN)
	python3 scripts/check_pins.py --pins $(PIN_FILE) --def $(VIEWS_DIR)/$(DESIGN).lef
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
		view=$${mode}_$$corner; \
		$(call run_view,measure_$$view,$(call compare_view,$${mode},$${corner},$(VIEWS_DIR)/work/raw/$(DESIGN)_$$view.lib,$(VIEWS_DIR)/work/raw/compare_$$view.txt,$(VIEWS_DIR)/work/raw/differences_$$view.tsv,none),$(TIMER) scripts/compare_views.tcl) || exit 1; \
		tail -1 $(VIEWS_DIR)/work/raw/compare_$$view.txt; \
		$(PYTHON) scripts/views_margins.py --liberty $(VIEWS_DIR)/work/raw/$(DESIGN)_$$view.lib \
			--differences $(VIEWS_DIR)/work/raw/differences_$$view.tsv --sdc $(VIEWS_DIR)/work/model_$$mode.sdc \
			--allowance $(VIEWS_ALLOWANCE) --out $(VIEWS_DIR)/$(DESIGN)_$$view.lib || exit 1; \
		$(call run_view,compare_$$view,$(call compare_view,$${mode},$${corner},$(VIEWS_DIR)/$(DESIGN)_$$view.lib,$(VIEWS_DIR)/compare_$$view.txt,$(VIEWS_DIR)/work/differences_$$view.tsv,$(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM)),$(TIMER) scripts/compare_views.tcl) || exit 1; \
		tail -1 $(VIEWS_DIR)/compare_$$view.txt; \
	done; done
	grep -h "WNS" $(VIEWS_DIR)/logs/sdc_*.log $(VIEWS_DIR)/logs/timing_*.log
	ls -l $(VIEWS_DIR)

# The hand-off models against the flat block at output loads other than the SDC's 10 fF, both modes, every corner.
# Each load is timed in sessions of its own: after a set_load on an output port, the timer keeps the driver's
# earlier delay for the rest of a session. VIEWS_LOADS_LIBS names the folder of the models under test and
# VIEWS_LOADS_DIR that of the results.
VIEWS_LOADS := 0 0.020 0.100
VIEWS_LOADS_LIBS ?= $(VIEWS_DIR)
VIEWS_LOADS_DIR ?= $(VIEWS_DIR)/loads
.PHONY: views-loads
views-loads:
	for file in $(DESIGN).v $(DESIGN).lef work/model_func.sdc work/model_scan_shift.sdc; do \
		test -s $(VIEWS_DIR)/$$file || { echo "views-loads: $(VIEWS_DIR)/$$file is missing, run make views"; exit 1; }; \
	done
	rm -rf $(VIEWS_LOADS_DIR)
	for load in $(VIEWS_LOADS); do \
		folder=$(VIEWS_LOADS_DIR)/$$load; mkdir -p $$folder/raw; \
		for mode in $(MODES); do \
			sed 's/^set_load 0\.010 \[all_outputs\]$$/set_load '$$load' [all_outputs]/' $(VIEWS_DIR)/work/model_$$mode.sdc \
				> $$folder/model_$$mode.sdc; \
			grep -qxF "set_load $$load [all_outputs]" $$folder/model_$$mode.sdc \
				|| { echo "views-loads: model_$$mode.sdc has no 10 fF output load to replace"; exit 1; }; \
		done; \
		pids=""; for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
			( $(call run_view,$(notdir $(VIEWS_LOADS_DIR))_$${load}_timing_$${mode}_$$corner,THREADS=1 VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_SDC=$$folder/model_$$mode.sdc \
				VIEWS_LIBERTY=$$folder/raw/$(DESIGN)_$${mode}_$$corner.lib \
				VIEWS_PORT_TIMING=$$folder/ports_$${mode}_$$corner.tsv,$(TIMER) scripts/views_timing.tcl) \
			&& $(call run_view,$(notdir $(VIEWS_LOADS_DIR))_$${load}_compare_$${mode}_$$corner,$(call compare_view,$${mode},$${corner},$(VIEWS_LOADS_LIBS)/$(DESIGN)_$${mode}_$$corner.lib,$$folder/compare_$${mode}_$$corner.txt,$$folder/differences_$${mode}_$$corner.tsv,$(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM),,$$folder),$(TIMER) scripts/compare_views.tcl) ) \
			& pids="$$pids $$!"; \
		done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		for report in $$folder/compare_*.txt; do echo "$$load pF: $$(tail -n1 $$report)"; done; \
		test $$status = 0 || exit 1; \
	done

# An empty Liberty, one whose cell has lost its setup arcs, a LEF with TopMetal1 blocked, a model without its
# margins (optimistic) and one with too large an allowance (pessimistic) must each fail the read-back.
define expect_compare_failure
	if $(call compare_view,$(2),$(3),$(4),$(VIEWS_DIR)/selftest/compare_$(1).txt,$(VIEWS_DIR)/selftest/differences_$(1).tsv,$(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM),$(5)) \
		$(TIMER) scripts/compare_views.tcl > $(VIEWS_DIR)/selftest/$(1).log 2>&1; then echo "compare_views passed the $(1) case"; exit 1; fi
	grep -m1 "compare_views:" $(VIEWS_DIR)/selftest/$(1).log
endef

views-selftest:
	mkdir -p $(VIEWS_DIR)/selftest
	: > $(VIEWS_DIR)/selftest/empty.lib
	awk '/^ *timing\(\) \{/ { group = $$0; depth = 1; \
		while (depth > 0 && (getline line) > 0) { group = group "\n" line; depth += gsub(/\{/, "{", line) - gsub(/\}/, "}", line) } \
		if (group !~ /setup_rising/) print group; next } { print }' \
		$(VIEWS_DIR)/$(DESIGN)_func_typ.lib > $(VIEWS_DIR)/selftest/no_setup.lib
	sed 's/^  OBS$$/&\n    LAYER TopMetal1 ;\n     RECT  0 0 10 10 ;/' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_DIR)/selftest/blocked.lef
	$(PYTHON) scripts/views_margins.py --liberty $(VIEWS_DIR)/work/raw/$(DESIGN)_scan_shift_fast.lib \
		--differences $(VIEWS_DIR)/work/raw/differences_scan_shift_fast.tsv --sdc $(VIEWS_DIR)/work/model_scan_shift.sdc \
		--allowance 0.150 --out $(VIEWS_DIR)/selftest/pessimistic.lib
	$(call expect_compare_failure,empty,func,typ,$(VIEWS_DIR)/selftest/empty.lib)
	$(call expect_compare_failure,no_setup,func,typ,$(VIEWS_DIR)/selftest/no_setup.lib)
	$(call expect_compare_failure,blocked,func,typ,$(VIEWS_DIR)/$(DESIGN)_func_typ.lib,$(VIEWS_DIR)/selftest/blocked.lef)
	$(call expect_compare_failure,optimistic,func,slow,$(VIEWS_DIR)/work/raw/$(DESIGN)_func_slow.lib)
	grep -m1 "most optimistic" $(VIEWS_DIR)/selftest/compare_optimistic.txt
	$(call expect_compare_failure,pessimistic,scan_shift,fast,$(VIEWS_DIR)/selftest/pessimistic.lib)
	grep -m1 "most optimistic" $(VIEWS_DIR)/selftest/compare_pessimistic.txt
