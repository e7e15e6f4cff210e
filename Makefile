# divcomb: synthesis, floorplan, power grid, scan and placement
#
# A stage is redone when the content of its inputs changes: each stage has a
# file of input hashes that is rewritten only when a hash differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.DEFAULT_GOAL := all

include tools/tools.mk

TOP := divcomb
B := build/flow

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_1024x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/libs.ref/sg13g2_sram/lef/$(SRAM).lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# Design
RTL := $(if $(wildcard design.json),\
         $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
         rtl/divcomb_pkg.sv $(filter-out rtl/divcomb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SDC_HELPER_DIR := /opt/signoff
DONT_USE := sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
            sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*

export THREADS TOP KIT PLATFORM_DIR SRAM TECH_LEF CELL_LEF SRAM_LEF LIB_SLOW RTL SDC \
       SDC_HELPER_DIR DONT_USE

.PHONY: all synth floorplan place ci-flow check-floorplan equivalence early picture \
        bench cases ci signoff-ci versions clean-flow FORCE

all: place

# Stage input hashes, with the variables that the stages read: $(call hashed,NAME,FILES)
FLOW_VARIABLES = $(foreach name,THREADS TOP TECH_LEF CELL_LEF SRAM_LEF LIB_SLOW SDC DONT_USE,$(name)=$($(name)))
define hashed
$(B)/$(1).sum: $(2) FORCE | $(B)
	@{ sha256sum $(2); echo '$$(FLOW_VARIABLES)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(B):
	mkdir -p $@

FLOW_COMMON := flow/open.tcl tools/tools.mk

# Synthesis
$(eval $(call hashed,1_synth,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(LIB_SLOW)))
$(B)/1_synth.v: $(B)/1_synth.sum
	rm -rf $(B)/1_synth_stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(B)/1_synth_stages SYNTH_REPORT=$(B)/1_synth.rpt \
	SYNTH_UNITS=$(B)/1_synth_units.txt $(call synth_run,$(B)/1_synth.log)
	cat $(B)/1_synth_units.txt

synth: $(B)/1_synth.v

# Layout stages, each from the previous stage's database: $(call stage,NAME,INPUT,MORE_INPUTS)
define stage
$(eval $(call hashed,$(1),$(2) flow/$(1).tcl $(FLOW_COMMON) $(3)))
$(B)/$(1).odb: $(B)/$(1).sum
	FLOW_IN=$(2) FLOW_OUT=$(B)/$(1) $$(call pnr_run,flow/$(1).tcl,$(B)/$(1).log)
endef

$(eval $(call stage,2_floorplan,$(B)/1_synth.v,flow/settings/floorplan.tcl flow/settings/scan.tcl flow/settings/spares.tcl $(SDC_FILES)))
$(eval $(call stage,3_scan,$(B)/2_floorplan.odb,flow/settings/scan.tcl $(SDC_FILES)))
$(eval $(call stage,4_pdn,$(B)/3_scan.odb,flow/settings/pdn.tcl $(SDC_FILES)))
$(eval $(call stage,5_place_global,$(B)/4_pdn.odb,flow/settings/place.tcl $(SDC_FILES)))
$(eval $(call stage,6_spares,$(B)/5_place_global.odb,flow/settings/spares.tcl flow/settings/scan.tcl $(SDC_FILES)))
$(eval $(call stage,7_chains,$(B)/6_spares.odb,flow/settings/scan.tcl $(SDC_FILES)))
$(eval $(call stage,8_place_detail,$(B)/7_chains.odb,flow/settings/place.tcl $(SDC_FILES)))

# DEF and netlists are written beside a stage's database
$(B)/%.def: $(B)/%.odb ;
$(B)/%.v: $(B)/%.odb ;

floorplan: $(B)/2_floorplan.odb
place: $(B)/8_place_detail.odb

# Flow of every landing: through global placement and chain stitching, then the
# constraint, macro and supply checks on that database in every mode
MODE_SDC := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
$(eval $(call hashed,ci_checks,$(B)/7_chains.odb flow/ci_checks.tcl $(FLOW_COMMON) $(SDC_FILES)))
$(B)/ci_checks.ok: $(B)/ci_checks.sum
	for sdc in $(MODE_SDC); do \
	  FLOW_IN=$(B)/7_chains.odb CHECK_SDC=$$sdc \
	    $(call pnr_run,flow/ci_checks.tcl,$(B)/ci_checks_$$(basename $$sdc .sdc).log) \
	    || { grep -E '^(FAIL|Error)' $(B)/ci_checks_$$(basename $$sdc .sdc).log; exit 1; }; \
	  grep '^PASS' $(B)/ci_checks_$$(basename $$sdc .sdc).log; \
	done
	touch $@

ci-flow: $(B)/ci_checks.ok

# Floorplan and scan targets on the placed design (CHECKED picks the database)
CHECKED ?= $(B)/8_place_detail.odb
check-floorplan: $(CHECKED)
	FLOW_IN=$(CHECKED) $(call pnr_run,scripts/check_floorplan.tcl,$(B)/check_floorplan.log) \
	  || { grep -E '^(FAIL|Error|check_floorplan)' $(B)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|^check_floorplan' $(B)/check_floorplan.log

# Equivalence of the last netlist of the ci flow with the RTL
$(eval $(call hashed,equivalence,$(B)/7_chains.v $(B)/1_synth.v $(RTL) $(EQUIVALENCE_SCRIPT) tools/tools.mk))
$(B)/equivalence.ok: $(B)/equivalence.sum
	$(call equivalence_run,$(B)/7_chains.v,$(B)/equivalence)
	touch $@

equivalence: $(B)/equivalence.ok

# Constraints and taps of the placed layout (PLACED_DEF picks the layout)
PLACED_DEF ?= $(B)/8_place_detail.def
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $(PLACED_DEF) --out $(B)/early

# Picture of the placed layout
doc/layout_placed.png: $(B)/8_place_detail.def flow/picture.tcl
	FLOW_IN=$(B)/8_place_detail.def PICTURE=$(B)/layout_placed.png \
	  $(call image_run,flow/picture.tcl,$(B)/picture.log)
	convert $(B)/layout_placed.png -colors 64 PNG8:$@

picture: doc/layout_placed.png

# Testbench and directed cases
bench:
	@echo "bench: the testbench's command is not written yet"; $(SIM) --version; exit 1

cases:
	@echo "cases: the model's case generator is not written yet"; python3 --version; exit 1

# Sign-off groups of every landing
signoff-ci:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench

# Checks of every landing. Detailed placement takes seconds, so the floorplan check
# and the early sign-off read the legal placement.
ci: ci-flow
	$(MAKE) equivalence
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) signoff-ci

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(B)

FORCE:
