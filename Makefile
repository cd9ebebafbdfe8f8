DESIGN := sagato_rcp
TRIPS ?= 2
THREADS ?= 8
export THREADS

RTL_LIST ?= rtl/files.f
RTL_SOURCES := $(wildcard $(dir $(RTL_LIST))*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

.PHONY: synth floorplan place check-floorplan check-floorplan-selftest clean

synth: $(SYNTH_DIR)/$(DESIGN).v

floorplan: $(FLOW_DIR)/3_pdn.odb

place: $(FLOW_DIR)/4_place.odb

include tools/tools.mk

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl
	$(call run_stage,scan)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl
	$(call run_stage,pdn)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/chains.tcl
	$(call run_stage,place)

check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/4_place.def

check-floorplan-selftest: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --selftest $(FLOW_DIR)/4_place.def

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# checks that need no layout
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test-model function early ci picture

test-model:
	python3 -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def

# what every landing runs
ci: test-model function place check-floorplan check-floorplan-selftest early

# layout picture for the documents
picture: $(FLOW_DIR)/4_place.odb
	DEF=$(FLOW_DIR)/4_place.def PNG=build/placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > build/picture.log 2>&1
	convert build/placed.png -resize 800x -colors 64 doc/figures/placed.png
