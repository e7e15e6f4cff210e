# divcomb: synthesis, floorplan, power grid, scan, placement, clock tree and routing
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

# Sign-off level: the released base (divcomb, revisions A0 and B1), the compact
# derivative (LEVEL=divcomb_compact), which lays out B1's patched RTL in an outline
# of its own with the settings in flow/settings/compact.tcl, or the derivative with
# three 1024x64 SRAMs (LEVEL=divcomb_wide), which lays out its own RTL with the
# settings in flow/settings/wide.tcl and a floorplan step of its own. Each
# derivative builds in a tree of its own.
LEVEL ?= divcomb
CONFIG := signoff/$(LEVEL).toml
ifeq ($(LEVEL),divcomb)
B := build/flow
else ifeq ($(LEVEL),divcomb_compact)
B := build/compact/flow
FLOW_VARIANT := compact
LEVEL_DESIGN := eco/divcomb_b1.json
else ifeq ($(LEVEL),divcomb_wide)
B := build/wide/flow
FLOW_VARIANT := wide
LEVEL_DESIGN := eco/divcomb_wide.json
LEVEL_FLOORPLAN := flow/2_floorplan_wide.tcl
LEVEL_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
else
$(error LEVEL is divcomb, divcomb_compact or divcomb_wide, not $(LEVEL))
endif

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(or $(LEVEL_SRAM),RM_IHPSG13_1P_1024x32_c2_bm_bist)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/libs.ref/sg13g2_sram/lef/$(SRAM).lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT)/libs.ref/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# Design
RTL := $(if $(wildcard design.json),\
         $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
         rtl/divcomb_pkg.sv $(filter-out rtl/divcomb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ifdef FLOW_VARIANT
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["files"]))')
FLOW_COMMON_VARIANT := flow/settings/$(FLOW_VARIANT).tcl
endif
SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SDC_HELPER_DIR := /opt/signoff
DONT_USE := sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
            sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*

export THREADS TOP KIT PLATFORM_DIR SRAM TECH_LEF CELL_LEF SRAM_LEF LIB_SLOW LIB_FAST RTL SDC \
       SDC_HELPER_DIR DONT_USE
ifdef FLOW_VARIANT
export FLOW_VARIANT
endif

.PHONY: all synth floorplan place cts route final gds ci-flow check-floorplan final-floorplan reset-budget reset-budget-selftest reset-budget-doc read-buses read-buses-selftest region-report region-doc congestion-report budget-report \
        final-floorplan-selftest keepout-selftest equivalence \
        early picture picture-routed clock-report coupling-gate coupling-gate-selftest coupling-share \
        coupling-share-selftest coupling-compare coupling-compare-selftest signoff-slack signoff bench review-bench cases ci \
        signoff-ci versions clean-flow FORCE

all: gds

# Stage input hashes, with the variables that the stages read: $(call hashed,NAME,FILES)
FLOW_VARIABLES = $(foreach name,THREADS TOP TECH_LEF CELL_LEF SRAM_LEF LIB_SLOW SDC DONT_USE,$(name)=$($(name)))
# Each make that reads a stage hashes its inputs into a file of its own, because
# make signoff runs several makes on one build tree side by side
define hashed
$(B)/$(1).sum: $(2) FORCE | $(B)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$$(FLOW_VARIABLES)'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(B):
	mkdir -p $@

FLOW_COMMON := flow/open.tcl tools/tools.mk $(FLOW_COMMON_VARIANT)

# Synthesis
$(eval $(call hashed,1_synth,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(LIB_SLOW)))
$(B)/1_synth.v: $(B)/1_synth.sum
	rm -rf $(B)/1_synth_stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(B)/1_synth_stages SYNTH_REPORT=$(B)/1_synth.rpt \
	SYNTH_UNITS=$(B)/1_synth_units.txt $(call synth_run,$(B)/1_synth.log)
	cat $(B)/1_synth_units.txt

synth: $(B)/1_synth.v

# Layout stages, each from the previous stage's database, by default with the
# stage's own script: $(call stage,NAME,INPUT,MORE_INPUTS[,SCRIPT])
define stage
$(eval $(call hashed,$(1),$(2) $(or $(4),flow/$(1).tcl) $(FLOW_COMMON) $(3)))
$(B)/$(1).odb: $(B)/$(1).sum
	FLOW_IN=$(2) FLOW_OUT=$(B)/$(1) $$(call pnr_run,$(or $(4),flow/$(1).tcl),$(B)/$(1).log)
endef

# The derivative with three 1024x64 SRAMs has one macro per path, which the
# released floorplan script cannot place, so it has a floorplan step of its own
FLOORPLAN_SCRIPT := $(or $(LEVEL_FLOORPLAN),flow/2_floorplan.tcl)
$(eval $(call stage,2_floorplan,$(B)/1_synth.v,flow/settings/floorplan.tcl flow/settings/scan.tcl flow/settings/spares.tcl $(SDC_FILES),$(FLOORPLAN_SCRIPT)))
$(eval $(call stage,3_scan,$(B)/2_floorplan.odb,flow/settings/scan.tcl $(SDC_FILES)))
$(eval $(call stage,4_pdn,$(B)/3_scan.odb,flow/settings/pdn.tcl $(SDC_FILES)))
$(eval $(call stage,5_place_global,$(B)/4_pdn.odb,flow/settings/place.tcl $(SDC_FILES)))
$(eval $(call stage,6_spares,$(B)/5_place_global.odb,flow/settings/spares.tcl flow/settings/scan.tcl flow/settings/reset.tcl \
  flow/reset_root.tcl $(SDC_FILES)))
$(eval $(call stage,7_chains,$(B)/6_spares.odb,flow/settings/scan.tcl $(SDC_FILES)))
$(eval $(call stage,8_place_detail,$(B)/7_chains.odb,flow/settings/place.tcl flow/settings/reset.tcl flow/reset_root.tcl flow/reset_plan.tcl \
  $(SDC_FILES)))

# DEF and netlists are written beside a stage's database
$(B)/%.def: $(B)/%.odb ;
$(B)/%.v: $(B)/%.odb ;

floorplan: $(B)/2_floorplan.odb
place: $(B)/8_place_detail.odb

# Stages after placement, timed at the slow and fast corners: $(call late_stage,NAME,INPUT,OUTPUT,MORE_INPUTS)
LATE_COMMON := flow/open_corners.tcl flow/hooks.tcl tools/tools.mk $(wildcard $(FLOW_HOOKS)/*.tcl) \
               $(LIB_SLOW) $(LIB_FAST) $(SDC_FILES) $(FLOW_COMMON_VARIANT)
define late_stage
$(eval $(call hashed,$(1),$(2) flow/$(1).tcl $(LATE_COMMON) $(4)))
$(B)/$(3).odb: $(B)/$(1).sum
	FLOW_IN=$(2) FLOW_OUT=$(B)/$(3) $$(call route_run,flow/$(1).tcl,$(B)/$(1).log)
endef

$(eval $(call late_stage,9_cts,$(B)/8_place_detail.odb,9_cts,flow/settings/cts.tcl flow/settings/place.tcl))
$(eval $(call late_stage,10_route,$(B)/9_cts.odb,10_route,flow/settings/route.tcl flow/settings/place.tcl \
  flow/coupling_gate.tcl flow/settings/coupling.tcl flow/settings/reset.tcl flow/reset_root.tcl))
$(eval $(call late_stage,11_eco,$(B)/10_route.odb,final,flow/settings/cts.tcl flow/settings/route.tcl))

# GDS from the final DEF, with the cells' own layouts
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_sram/gds/$(SRAM).gds
$(B)/final.gds: $(B)/final.def flow/stream_gds.py $(GDS_CELLS)
	$(STREAM) -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd cells="$(GDS_CELLS)" \
	  -rd def_file=$< -rd out=$@ -r flow/stream_gds.py > $(B)/stream_gds.log 2>&1 \
	  || { tail -20 $(B)/stream_gds.log; rm -f $@; exit 1; }
	tail -1 $(B)/stream_gds.log

cts: $(B)/9_cts.odb
route: $(B)/10_route.odb
final: $(B)/final.odb
gds: $(B)/final.gds

# Clock skew, insertion delay and SRAM clock lead (CLOCKED picks the database)
CLOCKED ?= $(B)/final.odb
clock-report: $(CLOCKED)
	FLOW_IN=$(CLOCKED) CLOCK_REPORT=$(B)/clock_report.rpt \
	  $(call route_run,flow/clock_report.tcl,$(B)/clock_report.log) \
	  || { grep -E '^(FAIL|Error)' $(B)/clock_report.log; exit 1; }
	cat $(B)/clock_report.rpt | sed -n '1,20p'

# Coupling gate on a saved database: no core reset tree net and no clk_core net above
# the leaves flagged by the router's coupling estimate (COUPLED picks the database)
COUPLED ?= $(B)/final.odb
coupling-gate: $(COUPLED)
	FLOW_IN=$(COUPLED) $(call route_run,flow/coupling_check.tcl,$(B)/coupling_gate.log)
	grep -E '^(coupling:|flagged|PASS)' $(B)/coupling_gate.log

# The gate must fail on release 1.1-A0's routed database and name reset_tree_net_1
A0_ROUTED ?= $(B)/final.odb
coupling-gate-selftest: $(A0_ROUTED)
	if FLOW_IN=$(A0_ROUTED) FLOW_HOOKS=$(FLOW_HOOKS) \
	     $(PNR) -threads $(ROUTE_THREADS) -no_splash -exit flow/coupling_check.tcl \
	     > $(B)/coupling_gate_selftest.log 2>&1; then \
	  echo "coupling-gate-selftest: A0's routed database passed"; exit 1; \
	fi
	grep -E '^(flagged|FAIL)' $(B)/coupling_gate_selftest.log
	grep -q '^flagged reset_tree_net_1 reset ' $(B)/coupling_gate_selftest.log \
	  || { echo "coupling-gate-selftest: reset_tree_net_1 not flagged"; tail -5 $(B)/coupling_gate_selftest.log; exit 1; }
	echo "coupling-gate-selftest: A0's routed database fails the gate at reset_tree_net_1"

# Coupling share of the gate's nets from extraction: the router's SPEF of COUPLED with
# couplings kept, or another SPEF of the same layout given as SHARE_SPEF. SHARE_RUN
# names the run in the table.
SHARE_SPEF ?=
SHARE_RUN ?= $(COUPLED)
COUPLING_SPEF = $(or $(SHARE_SPEF),$(B)/coupling.spef)
SHARE_TABLE = python3 scripts/coupling_share.py --nets $(B)/coupling_nets.tsv --run "$(SHARE_RUN)"

coupling-share: $(COUPLED)
	FLOW_IN=$(COUPLED) COUPLING_NETS=$(B)/coupling_nets.tsv \
	  $(call pnr_run,flow/coupling_nets.tcl,$(B)/coupling_nets.log)
	$(if $(SHARE_SPEF),,FLOW_IN=$(COUPLED) COUPLING_SPEF=$(B)/coupling.spef \
	  $(call route_run,flow/coupling_spef.tcl,$(B)/coupling_spef.log))
	$(SHARE_TABLE) --spef $(COUPLING_SPEF) > $(B)/coupling_share.txt || { cat $(B)/coupling_share.txt; exit 1; }
	grep '^coupling_share:' $(B)/coupling_share.txt

# A copy of the SPEF without reset_tree_net_1, and an empty one: each must fail the table
coupling-share-selftest: coupling-share
	mkdir -p $(B)/coupling_selftest
	awk '$$2 == "reset_tree_net_1" && $$1 ~ /^\*[0-9]+$$/ { key = $$1; next } \
	     $$1 == "*D_NET" && $$2 == key { skip = 1 } !skip { print } $$1 == "*END" { skip = 0 }' \
	  $(COUPLING_SPEF) > $(B)/coupling_selftest/net-removed.spef
	! cmp -s $(COUPLING_SPEF) $(B)/coupling_selftest/net-removed.spef
	: > $(B)/coupling_selftest/empty.spef
	for fault in net-removed empty; do \
	  if $(SHARE_TABLE) --spef $(B)/coupling_selftest/$$fault.spef > $(B)/coupling_selftest/$$fault.log 2>&1; then \
	    echo "coupling-share-selftest: the table passed $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(B)/coupling_selftest/$$fault.log \
	    || { echo "coupling-share-selftest: no verdict on $$fault"; cat $(B)/coupling_selftest/$$fault.log; exit 1; }; \
	done
	@echo "coupling-share-selftest: every fault seen (net-removed empty)"

# Capacitance of chosen nets in two extractions of one layout, by default the router's
# SPEF with its couplings (make coupling-share) against sign-off's typical one
COMPARE_FIRST ?= $(B)/coupling.spef
COMPARE_SECOND ?= build/signoff/$(LEVEL)/parasitics/typ_1p20V_25C.spef
COMPARE_LABELS ?= router sign-off
COMPARE_NETS ?= reset_tree_net_1 clknet_0_clk_core
compare_table = python3 scripts/coupling_compare.py $(1) $(2) --labels $(COMPARE_LABELS) --nets $(COMPARE_NETS)

coupling-compare:
	$(call compare_table,$(COMPARE_FIRST),$(COMPARE_SECOND)) > $(B)/coupling_compare.txt \
	  || { cat $(B)/coupling_compare.txt; exit 1; }
	cat $(B)/coupling_compare.txt

# A copy of the second SPEF without the first net and one with an unknown unit: each must fail
COMPARE_FAULTS := $(B)/coupling_compare_selftest
coupling-compare-selftest:
	mkdir -p $(COMPARE_FAULTS)
	awk -v net='$(firstword $(COMPARE_NETS))' '$$2 == net && $$1 ~ /^\*[0-9]+$$/ { key = $$1; next } \
	     $$1 == "*D_NET" && $$2 == key { skip = 1 } !skip { print } $$1 == "*END" { skip = 0 }' \
	  $(COMPARE_SECOND) > $(COMPARE_FAULTS)/net-removed.spef
	! cmp -s $(COMPARE_SECOND) $(COMPARE_FAULTS)/net-removed.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 1 XF/' $(COMPARE_SECOND) > $(COMPARE_FAULTS)/unit-unknown.spef
	for fault in net-removed unit-unknown; do \
	  if $(call compare_table,$(COMPARE_FIRST),$(COMPARE_FAULTS)/$$fault.spef) > $(COMPARE_FAULTS)/$$fault.log 2>&1; then \
	    echo "coupling-compare-selftest: the comparison passed $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(COMPARE_FAULTS)/$$fault.log \
	    || { echo "coupling-compare-selftest: no verdict on $$fault"; cat $(COMPARE_FAULTS)/$$fault.log; exit 1; }; \
	done
	@echo "coupling-compare-selftest: every fault seen (net-removed unit-unknown)"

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

# Cell area of each unit by region, and each region's density (REGIONED picks the database)
REGIONED ?= $(B)/8_place_detail.odb
region-report: $(REGIONED)
	FLOW_IN=$(REGIONED) REGION_REPORT=$(basename $(REGIONED))_regions.rpt \
	  $(call pnr_run,scripts/region_report.tcl,$(B)/region_report.log)
	cat $(basename $(REGIONED))_regions.rpt

# Worst setup slack of each budgeted path class on the routed layout
budget-report: $(B)/final.odb
	FLOW_IN=$(B)/final.odb BUDGET_REPORT=$(B)/budget_paths.rpt \
	  $(call route_run,scripts/budget_paths.tcl,$(B)/budget_paths.log)
	cat $(B)/budget_paths.rpt

# Both region reports of a level in doc/, with the run that made them (REGION_RUN)
REGION_RUN ?= this build
REGION_DOC := doc/regions_$(if $(FLOW_VARIANT),$(FLOW_VARIANT),a0).rst
region-doc: region-report congestion-report
	{ echo "Regions of $(LEVEL)"; echo "===========$$(echo $(LEVEL) | tr -c '\n' '=')"; echo; \
	  echo "Generated by \`\`make$(if $(FLOW_VARIANT), LEVEL=$(LEVEL)) region-doc\`\` from $(REGION_RUN): each"; \
	  echo "unit's cell area by region of the floorplan on the placed database, and the"; \
	  echo "global-route use of each layer by region on the routed one. The regions are"; \
	  echo "those of the floorplan settings."; echo; echo "::"; echo; \
	  sed 's/^/   /' $(B)/8_place_detail_regions.rpt; echo; echo "::"; echo; \
	  sed 's/^/   /' $(B)/10_route_regions.rpt; } | sed 's/ *$$//' > $(REGION_DOC)

# Global-route use of each layer by region, from the routed database's guides
congestion-report: $(B)/10_route.odb
	FLOW_IN=$(B)/10_route.odb CONGESTION_REPORT=$(B)/10_route_regions.rpt \
	  $(call pnr_run,scripts/congestion_regions.tcl,$(B)/congestion_regions.log)
	cat $(B)/10_route_regions.rpt

# The same check on the final layout, whose clock tree and repair buffers add to
# the cells that the spares are counted against, and on a copy of it with one
# logic cell moved out of reach of every spare group, which must fail
final-floorplan: $(B)/final.odb
	$(MAKE) check-floorplan CHECKED=$(B)/final.odb
	cp $(B)/check_floorplan.log $(B)/final_floorplan.log

final-floorplan-selftest: $(B)/final.odb
	FLOW_IN=$(B)/final.odb FLOW_OUT=$(B)/floorplan_fault.odb \
	  $(call pnr_run,scripts/floorplan_fault.tcl,$(B)/floorplan_fault.log)
	grep floorplan_fault: $(B)/floorplan_fault.log
	if FLOW_IN=$(B)/floorplan_fault.odb $(PNR) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	     > $(B)/floorplan_fault_check.log 2>&1; then \
	  echo "final-floorplan-selftest: a logic cell out of reach passed"; exit 1; \
	fi
	grep -q '^FAIL every cell within' $(B)/floorplan_fault_check.log
	grep '^FAIL every cell within' $(B)/floorplan_fault_check.log
	echo "final-floorplan-selftest: a logic cell out of reach fails the check"

# The check on a copy whose keep-out is cut back to a third of the outline's
# height, which must fail where the settings give the fuse bank's own size
keepout-selftest: $(CHECKED)
	FLOW_IN=$(CHECKED) FLOW_OUT=$(B)/keepout_fault $(call pnr_run,scripts/keepout_fault.tcl,$(B)/keepout_fault.log)
	grep keepout_fault: $(B)/keepout_fault.log
	if FLOW_IN=$(B)/keepout_fault.odb $(PNR) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	     > $(B)/keepout_fault_check.log 2>&1; then \
	  echo "keepout-selftest: a third-of-height keep-out passed"; exit 1; \
	fi
	grep -q '^FAIL keep-out ' $(B)/keepout_fault_check.log
	grep '^FAIL' $(B)/keepout_fault_check.log
	echo "keepout-selftest: a third-of-height keep-out fails the check"

# Length budget of the core reset tree's upper nets (BUDGETED picks the database),
# and the same check on two bad copies: one upper net made longer than the budget,
# and one tree buffer turned into an inverter pair that the coupling gate stops at
BUDGETED ?= $(B)/final.odb
reset-budget: $(BUDGETED)
	FLOW_IN=$(BUDGETED) RESET_BUDGET_REPORT=$(basename $(BUDGETED))_reset_budget.rpt \
	  $(call pnr_run,scripts/reset_budget.tcl,$(B)/reset_budget.log) \
	  || { grep -E '^(reset-budget|FAIL|Error)' $(B)/reset_budget.log; exit 1; }
	grep -E '^(reset-budget|PASS|FAIL)' $(B)/reset_budget.log

# The budget report of the final layout in doc/, with the run that made it (BUDGET_RUN)
BUDGET_RUN ?= this build
reset-budget-doc: reset-budget
	{ echo "Reset tree budget of $(LEVEL)"; echo "=====================$$(echo $(LEVEL) | tr -c '\n' '=')"; echo; \
	  echo "Generated by \`\`make LEVEL=$(LEVEL) reset-budget-doc\`\` from $(BUDGET_RUN): every net of the"; \
	  echo "core reset tree that feeds tree cells, longest first, with its level, driver, loads and"; \
	  echo "estimated Steiner length from placement against the budget of the specification's"; \
	  echo "Core reset tree section (derivative)."; echo; \
	  grep '^reset-budget:' $(B)/reset_budget.log; echo; echo "::"; echo; \
	  sed 's/^/   /' $(basename $(BUDGETED))_reset_budget.rpt; } | sed 's/ *$$//' > doc/reset_budget_$(FLOW_VARIANT).rst

reset-budget-selftest: $(BUDGETED)
	for fault in length count; do \
	  FLOW_IN=$(BUDGETED) FLOW_OUT=$(B)/reset_fault_$$fault RESET_FAULT=$$fault \
	    $(call pnr_run,scripts/reset_budget_fault.tcl,$(B)/reset_fault_$$fault.log) || exit 1; \
	  grep reset_budget_fault: $(B)/reset_fault_$$fault.log; \
	  if FLOW_IN=$(B)/reset_fault_$$fault.odb RESET_BUDGET_REPORT=$(B)/reset_fault_$$fault.rpt \
	       $(PNR) -threads $(THREADS) -no_splash -exit scripts/reset_budget.tcl > $(B)/reset_fault_$${fault}_check.log 2>&1; then \
	    echo "reset-budget-selftest: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	grep '^FAIL reset budget: .* over the budget' $(B)/reset_fault_length_check.log
	grep '^FAIL reset budget: the gate follows' $(B)/reset_fault_count_check.log
	echo "reset-budget-selftest: an upper net over its budget and an inverter pair in the tree fail the check"

# Read buses of the derivative: capture flops to the combiner's centre on the final
# layout against the specification's 1,500 um, and a run against a budget of 500 um,
# which must fail
READ_BUS_BUDGET ?= 1500
read-buses: $(B)/final.odb
	FLOW_IN=$(B)/final.odb READ_BUS_BUDGET=$(READ_BUS_BUDGET) $(call pnr_run,scripts/read_buses.tcl,$(B)/read_buses.log) \
	  || { grep -E '^(read-buses|FAIL)' $(B)/read_buses.log; exit 1; }
	grep -E '^(read-buses|PASS)' $(B)/read_buses.log

read-buses-selftest: $(B)/final.odb
	if FLOW_IN=$(B)/final.odb READ_BUS_BUDGET=500 $(PNR) -threads $(THREADS) -no_splash -exit scripts/read_buses.tcl \
	     > $(B)/read_buses_selftest.log 2>&1; then \
	  echo "read-buses-selftest: a budget of 500 um passed"; exit 1; \
	fi
	grep '^FAIL read buses' $(B)/read_buses_selftest.log
	echo "read-buses-selftest: a budget of 500 um fails"

# Equivalence of the last netlist of the ci flow with the RTL
$(eval $(call hashed,equivalence,$(B)/7_chains.v $(B)/1_synth.v $(RTL) $(EQUIVALENCE_SCRIPT) tools/tools.mk))
$(B)/equivalence.ok: $(B)/equivalence.sum
	$(call equivalence_run,$(B)/7_chains.v,$(B)/equivalence)
	touch $@

equivalence: $(B)/equivalence.ok

# The correlator's packed arrays of release 1.0 against the unpacked RTL of the
# commit before them, and the same proof on a copy with one sign cast dropped,
# which must fail. The gating proof carries the packed correlator on from
# release 1.0 to the current RTL.
PACKED_BASE := 08feea2
PACKED_TOP := 3531b18
PACKED := build/packed
PACKED_PROOF = python3 scripts/packed_equivalence.py $(PACKED)/marker_corr_unpacked.sv $(1) \
               $(PACKED)/divcomb_pkg.sv $(PACKED)/clock_gate.sv $(2)

.PHONY: packed-equivalence packed-equivalence-selftest
packed-equivalence:
	mkdir -p $(PACKED)
	git show $(PACKED_BASE):rtl/marker_corr.sv > $(PACKED)/marker_corr_unpacked.sv
	for file in marker_corr divcomb_pkg clock_gate; do git show $(PACKED_TOP):rtl/$$file.sv > $(PACKED)/$$file.sv; done
	$(call PACKED_PROOF,$(PACKED)/marker_corr.sv,$(PACKED)/proof)

packed-equivalence-selftest: packed-equivalence
	sed "0,/TOTAL_BITS'(signed'(x_quarter\[2\]))/s//TOTAL_BITS'(x_quarter[2])/" $(PACKED)/marker_corr.sv > $(PACKED)/marker_corr_unsigned.sv
	! cmp -s $(PACKED)/marker_corr.sv $(PACKED)/marker_corr_unsigned.sv
	if $(call PACKED_PROOF,$(PACKED)/marker_corr_unsigned.sv,$(PACKED)/selftest); then \
	  echo "packed-equivalence-selftest: a dropped sign cast passed"; exit 1; \
	fi
	echo "packed-equivalence-selftest: a dropped sign cast fails the proof"

# Power by class, unit, clock gate and tree level, from a sign-off run's power
# report and activity on its netlist (POWER_RUN and NETLIST pick them)
POWER_RUN ?= build/signoff/$(TOP)
NETLIST ?= $(B)/final.v
POWER_SOURCE ?= the sign-off power report in $(POWER_RUN)
POWER_TITLE ?= Power by class and unit
POWER_SELFTEST := build/power_selftest
POWER_TABLE = python3 scripts/power_table.py --power $(1) --activity $(2) --netlist $(NETLIST) --report $(3)

.PHONY: power-table power-table-selftest
power-table:
	$(call POWER_TABLE,$(POWER_RUN)/power/instances.tsv,$(POWER_RUN)/activity/activity.tcl,$(POWER_RUN)/report.json) \
	  --source "$(POWER_SOURCE)" --title "$(POWER_TITLE)" --out build/power_table.rst

# A flop row dropped from the power report, the report's total raised by 1%, and
# the activity of one clock pin dropped: each must fail the table
power-table-selftest: power-table
	mkdir -p $(POWER_SELFTEST)
	awk -F'\t' '$$2 ~ /sdfrbpq/ && !done { done = 1; next } 1' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_SELFTEST)/row-removed.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_SELFTEST)/total-raised.json
	awk '/\.CLK\)"/ && !done { done = 1; next } 1' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_SELFTEST)/clock-unknown.tcl
	for fault in row-removed total-raised clock-unknown; do \
	  power=$(POWER_RUN)/power/instances.tsv; activity=$(POWER_RUN)/activity/activity.tcl; report=$(POWER_RUN)/report.json; \
	  case $$fault in \
	    row-removed) power=$(POWER_SELFTEST)/$$fault.tsv ;; \
	    total-raised) report=$(POWER_SELFTEST)/$$fault.json ;; \
	    clock-unknown) activity=$(POWER_SELFTEST)/$$fault.tcl ;; \
	  esac; \
	  if $(call POWER_TABLE,$$power,$$activity,$$report) --out $(POWER_SELFTEST)/$$fault.rst \
	       > $(POWER_SELFTEST)/$$fault.log 2>&1; then \
	    echo "power-table-selftest: the table passed $$fault"; exit 1; \
	  fi; \
	  grep 'FAIL' $(POWER_SELFTEST)/$$fault.log \
	    || { echo "power-table-selftest: no verdict on $$fault"; cat $(POWER_SELFTEST)/$$fault.log; exit 1; }; \
	done
	@echo "power-table-selftest: every fault seen (row-removed total-raised clock-unknown)"

# Every register of the gated RTL against release 1.0's, and the same proof on
# a copy whose marker lock state gate has lost its stall term, which must fail.
# The gated RTL is release 1.4.1's (GATING_RTL_REV), the last before the repair
# of the tracker, lock unit and register port changed the function.
# The two proofs take about 40 minutes, so they run beside make signoff, not in it.
GATING_BASE := 3531b18
GATING_RTL_REV := c9d0c19
GATING := build/gating
GATING_OLD = $(shell git show $(GATING_BASE):design.json | \
               python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
GATING_NEW = $(shell git show $(GATING_RTL_REV):design.json | \
               python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
GATING_PROOF = python3 scripts/gating_equivalence.py --old $(addprefix $(GATING)/old/,$(GATING_OLD)) \
               --new $(1) --work $(2) --timeout 3600

.PHONY: gating-equivalence gating-equivalence-selftest
gating-equivalence:
	rm -rf $(GATING)/old $(GATING)/new
	for file in $(GATING_OLD); do \
	  mkdir -p $(GATING)/old/$$(dirname $$file) && git show $(GATING_BASE):$$file > $(GATING)/old/$$file; \
	done
	for file in $(GATING_NEW); do \
	  mkdir -p $(GATING)/new/$$(dirname $$file) && git show $(GATING_RTL_REV):$$file > $(GATING)/new/$$file; \
	done
	$(call GATING_PROOF,$(addprefix $(GATING)/new/,$(GATING_NEW)),$(GATING)/proof)

gating-equivalence-selftest: gating-equivalence
	rm -rf $(GATING)/selftest
	for file in $(GATING_NEW); do mkdir -p $(GATING)/selftest/$$(dirname $$file) && cp $(GATING)/new/$$file $(GATING)/selftest/$$file; done
	sed '/u_state_gate (/,/);/s/(ev_valid | stall | ~rst_n)/(ev_valid | ~rst_n)/' $(GATING)/new/rtl/marker_lock.sv > $(GATING)/selftest/rtl/marker_lock.sv
	! cmp -s $(GATING)/new/rtl/marker_lock.sv $(GATING)/selftest/rtl/marker_lock.sv
	if $(call GATING_PROOF,$(addprefix $(GATING)/selftest/,$(GATING_NEW)),$(GATING)/selftest/proof) \
	     | tee $(GATING)/selftest/proof.out; then \
	  echo "gating-equivalence-selftest: a lock gate without its stall term passed"; exit 1; \
	fi
	grep -q '^gating-equivalence: unproven u_marker_lock_sat0.state ' $(GATING)/selftest/proof.out
	echo "gating-equivalence-selftest: a lock gate without its stall term fails the proof"

# Constraints and taps of the placed layout (PLACED_DEF picks the layout)
PLACED_DEF ?= $(B)/8_place_detail.def
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(B)/early

# Placed cells coloured by unit, with a legend. The variables draw any other layout, for
# example a routed DEF, or a floorplan with a file of named boxes (name x0 y0 x1 y1 in um).
PICTURE_DEF ?= $(B)/8_place_detail.def
ifdef FLOW_VARIANT
PICTURE_OUT ?= doc/layout_$(FLOW_VARIANT)_placed.png
PICTURE_TITLE ?= $(LEVEL) placed
PICTURE_REGIONS ?= $(B)/regions.txt
else
PICTURE_OUT ?= doc/layout_placed.png
PICTURE_TITLE ?= 1.6-A0 placed, run r30
PICTURE_REGIONS ?=
endif

# The floorplan's regions as the settings give them
$(B)/regions.txt: flow/settings/floorplan.tcl $(FLOW_COMMON_VARIANT) | $(B)
	echo 'source flow/settings/floorplan.tcl; $(if $(FLOW_VARIANT),source $(FLOW_COMMON_VARIANT);) \
	  foreach {name box} $$floorplan_regions { puts "[string map {_ { }} $$name] $$box" }' | tclsh > $@
	[ -s $@ ]
PICTURE_LOG = $(B)/$(basename $(notdir $(PICTURE_OUT))).log
$(PICTURE_OUT): $(PICTURE_DEF) $(PICTURE_REGIONS) flow/picture_units.py | $(B)
	python3 flow/picture_units.py --def $(PICTURE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --title '$(PICTURE_TITLE)' --name $(LEVEL) $(if $(PICTURE_REGIONS),--regions $(PICTURE_REGIONS)) \
	  --out $(B)/$(notdir $(PICTURE_OUT)) > $(PICTURE_LOG) 2>&1 || { tail -5 $(PICTURE_LOG); exit 1; }
	grep -q '^picture: [1-9][0-9]* cells drawn$$' $(PICTURE_LOG) || { tail -5 $(PICTURE_LOG); exit 1; }
	convert $(B)/$(notdir $(PICTURE_OUT)) -strip -define png:exclude-chunks=date,time -colors 64 PNG8:$@
	tail -1 $(PICTURE_LOG)

picture: $(PICTURE_OUT)

# Picture of the routed layout
doc/layout_routed.png: $(B)/final.def flow/picture.tcl
	FLOW_IN=$(B)/final.def PICTURE=$(B)/layout_routed.png \
	  $(call image_run,flow/picture.tcl,$(B)/picture_routed.log)
	convert $(B)/layout_routed.png -colors 64 PNG8:$@

picture-routed: doc/layout_routed.png

# Testbench and directed cases
# Each run of the design description, judged by its last line
bench:
	mkdir -p build/tb
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  $(call bench_run,tb/bench.f,divcomb_tb,build/tb/$$name.log,$$plusargs +period_ns=9.615) || true; \
	  if [ "$$(grep -v '^- ' build/tb/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench: $$name passed"; \
	  else \
	    echo "bench: $$name failed"; tail -5 build/tb/$$name.log; exit 1; \
	  fi; \
	done
	$(MAKE) review-bench

# Directed runs of the design's second reading, outside the sign-off bench.
# Every run goes even when one before it fails, and a run that hangs fails.
REVIEW_RUNS := rejoin_silent rejoin_blanked phase_slip silent_path overrun_rejoin rejoin_backlog rejoin_beyond_buffer \
               rejoin_at_threshold lock_loss_override ack_reset default_frame frame_len_in_verify stall_limit_lowered \
               anchor_change pair_load_join pair_load_beat lock_loss_in_request
REVIEW_TIMEOUT := 120

review-bench:
	mkdir -p build/tb
	failed=0; total=0; \
	for name in $(REVIEW_RUNS); do \
	  start=$$(date +%s%N); \
	  timeout $(REVIEW_TIMEOUT) $(call bench_run,tb/bench.f,divcomb_tb,build/tb/review_$$name.log,+test=$$name +period_ns=9.615) || true; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  if [ "$$(grep -v '^- ' build/tb/review_$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "review-bench: $$name passed ($$took ms)"; \
	  else \
	    echo "review-bench: $$name failed ($$took ms)"; tail -5 build/tb/review_$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "review-bench: $$failed failed, $$total ms in all"; \
	[ $$failed -eq 0 ]

# SRAM reads and writes per macro in the workload run, for the RTL of release 1.0
# (RELEASE_1_0) and for this one
RELEASE_1_0 := 3531b18
SRAM_COUNT := build/sram
sram-accesses:
	mkdir -p $(SRAM_COUNT)/release_1_0/rtl
	for file in $$(git show $(RELEASE_1_0):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
	  git show $(RELEASE_1_0):$$file > $(SRAM_COUNT)/release_1_0/$$file; \
	done
	for rtl in release_1_0 current; do \
	  if [ $$rtl = current ]; then prefix=; else prefix=$(SRAM_COUNT)/release_1_0/; fi; \
	  { grep -v '^rtl/\|divcomb_tb.sv' tb/bench.f; \
	    for file in $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do \
	      [ $$rtl = current ] && echo $$file || echo $${prefix}$$file; done; \
	    echo tb/sram_access_count.sv; echo tb/divcomb_tb.sv; } > $(SRAM_COUNT)/$$rtl.f; \
	  $(call bench_run,$(SRAM_COUNT)/$$rtl.f,divcomb_tb,$(SRAM_COUNT)/$$rtl.log,+test=workload +period_ns=9.615); \
	  grep -q '^BENCH PASS' $(SRAM_COUNT)/$$rtl.log || { echo "sram-accesses: the workload run failed on $$rtl"; exit 1; }; \
	  [ $$(grep -c '^sram access' $(SRAM_COUNT)/$$rtl.log) -eq 6 ] || { echo "sram-accesses: not six counts on $$rtl"; exit 1; }; \
	  sed -n "s/^sram access divcomb_tb.dut.\(u_buf_ctrl_[a-z0-9]*.u_sram_[a-z]*\).u_access_count:/sram-accesses: $$rtl \1/p" $(SRAM_COUNT)/$$rtl.log; \
	done

# Sign-off's surviving mutants against the runs that catch them, as MUTANT:RUN, with
# the copy's own cases. Each run must pass on the RTL and fail on a copy with the
# mutant; a run that hangs or cannot be built on the copy fails the target:
# $(call mutant_check,TARGET,SOURCE,RUNS,DIR,RTL_LIST,PLUSARGS)
define mutant_check
	mkdir -p $(4)
	failed=0; \
	for entry in $(3); do \
	  mutant=$${entry%%:*}; test=$${entry#*:}; out=$(4)/$$mutant; \
	  python3 scripts/mutant_copy.py --source $(2) $$mutant $$out || exit 1; \
	  timeout $(MUTANT_TIMEOUT) $(call bench_run,$(5),divcomb_tb,$$out/rtl_$$test.log,+test=$$test $(6) +period_ns=9.615) || true; \
	  timeout $(MUTANT_TIMEOUT) $(call bench_run,$$out/bench.f,divcomb_tb,$$out/mutant_$$test.log,+test=$$test $(6) +period_ns=9.615) || true; \
	  intact=$$(grep -v '^- ' $$out/rtl_$$test.log | tail -n 1); \
	  mutated=$$(grep -v '^- ' $$out/mutant_$$test.log | tail -n 1); \
	  echo "$(1): $$mutant, run $$test on the RTL: $$intact"; \
	  echo "$(1): $$mutant, run $$test on the mutant: $$mutated"; \
	  grep -m 2 '^ERROR' $$out/mutant_$$test.log | sed 's/^/$(1):   /'; \
	  if [ "$$intact" != "BENCH PASS" ] || [ "$${mutated#BENCH FAIL}" = "$$mutated" ]; then \
	    echo "$(1): $$mutant is not caught by $$test"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

MUTANT_RUNS := corr_tie:lock_phases lock_loss:lock_phases hunt_hit_sat0:phase_slip hunt_hit_sat1:default_frame \
               pair_step_bit3:pair_load_beat anchor_step_bit9:pair_load_beat
MUTANT_DIR := build/mutant_cases
MUTANT_TIMEOUT := 120

.PHONY: mutant-cases
mutant-cases:
	$(call mutant_check,mutant-cases,.,$(MUTANT_RUNS),$(MUTANT_DIR),tb/bench.f,)

cases:
	python3 model/test_model.py
	python3 model/make_cases.py

# Sign-off groups of every landing
signoff-ci:
	$(SIGNOFF) run signoff/$(TOP).toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Checks of every landing. Detailed placement takes seconds, so the floorplan check
# and the early sign-off read the legal placement. The benches of revision B2 and of
# the derivative with three 1024x64 SRAMs run last, side by side, each on its own
# patched copy with the cases of its own model, and the derivative's directed runs
# with them. The derivative's mutant copies and lint run in make signoff only.
ci: ci-flow
	$(MAKE) equivalence
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) signoff-ci
	$(MAKE) review-bench
	$(MAKE) LEVEL=divcomb_compact ci-flow
	$(MAKE) LEVEL=divcomb_compact equivalence
	$(MAKE) LEVEL=divcomb_compact check-floorplan
	$(MAKE) LEVEL=divcomb_compact keepout-selftest
	$(MAKE) LEVEL=divcomb_compact early
	$(MAKE) LEVEL=divcomb_wide ci-flow
	$(MAKE) LEVEL=divcomb_wide equivalence
	$(MAKE) LEVEL=divcomb_wide check-floorplan
	$(MAKE) LEVEL=divcomb_wide keepout-selftest
	$(MAKE) LEVEL=divcomb_wide early
	$(MAKE) -j 3 b2-bench wide-bench wide-directed

# Slack and limits of the routed layout, between layouts
signoff-slack: $(B)/final.def
	$(SIGNOFF) run $(CONFIG) -j $(ROUTE_THREADS) --only slack,electrical --out $(B)/signoff_slack

# Whole sign-off: every stage to GDS, the sign-off command and the project's own
# checks, each step timed. Each runs even when one before it fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. SIGNOFF_FLAGS=--release applies
# the release bars, which compare the figures with that record, so a release run
# follows a recorded one. The flags reach every level's sign-off through the
# recursive make. B1's patched copy, which the compact derivative synthesizes
# too, B2's and the wide derivative's patched copies, A0's layout, B1's ECO and
# A0's abstract are built first. Then A0, B1, B2 and both derivatives run side
# by side, each with its log in build/, and no two of them build the same file.
# The hand-off views of each revision come last.
SIGNOFF_FLAGS ?=
SIGNOFF_PREP := patched-copies gds b1-eco model-sdc views-a0-lef

# The three patched copies take about five minutes each, one core each, and share no file
.PHONY: patched-copies
patched-copies:
	$(MAKE) -j 3 b1-src b2-src wide-src
# A record run of new layouts has no digests to compare with, so it is run with
# UNCHANGED_STEPS=no, which leaves the *-unchanged steps out of every level.
UNCHANGED_STEPS ?= yes
unchanged = $(if $(filter yes,$(UNCHANGED_STEPS)),$(1))
SIGNOFF_STEPS := gds $(call unchanged,a0-unchanged) level-signoff final-floorplan final-floorplan-selftest clock-report \
                 power-table-selftest scan-sim xprop-sim review-bench mutant-cases sram-accesses packed-equivalence-selftest \
                 coupling-gate-selftest coupling-share coupling-compare coupling-compare-selftest
B1_STEPS := $(call unchanged,b1-unchanged) b1-signoff b1-bench views
B2_STEPS := b2-eco $(call unchanged,b2-unchanged) eco-reroutes eco-reroutes-selftest b2-gds b2-xor b2-equivalence b2-signoff \
            b2-bench b2-mute-late b2-floorplan b2-scan-sim b2-xprop-sim views-b2
COMPACT_STEPS := gds $(call unchanged,compact-unchanged) level-signoff final-floorplan final-floorplan-selftest keepout-selftest \
                 clock-report coupling-gate reset-budget coupling-share region-report congestion-report scan-sim \
                 xprop-sim views-compact
WIDE_STEPS := gds $(call unchanged,wide-unchanged) equivalence level-signoff final-floorplan final-floorplan-selftest keepout-selftest clock-report \
              coupling-gate reset-budget reset-budget-selftest read-buses read-buses-selftest coupling-share region-report congestion-report scan-sim xprop-sim wide-bench wide-directed \
              wide-carry-stale wide-fill-late-join wide-fill-mutants wide-survivor-proofs wide-survivor-proofs-selftest wide-mutant-cases \
              views-wide wide-lint

.PHONY: level-signoff a0-signoff signoff-steps a0-unchanged b1-unchanged b2-unchanged compact-unchanged wide-unchanged
level-signoff: $(B)/final.gds $(B)/final.def $(B)/final.v $(B)/1_synth.v
	$(SIGNOFF) run $(CONFIG) -j $(ROUTE_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL)

a0-signoff: level-signoff

# The released layouts' routed DEF and netlist against the digests of the record run
# that made them: release 1.6's r30, c17 and w15 (1.6-B1's b1u and 1.6-B2's b2n below)
a0-unchanged: $(B)/final.def $(B)/final.v
	sha256sum --check runs/r30_final.sha256

compact-unchanged: $(B)/final.def $(B)/final.v
	sha256sum --check runs/c17_final.sha256

wide-unchanged: $(B)/final.def $(B)/final.v
	sha256sum --check runs/w15_final.sha256

# One level's steps (STEPS)
signoff-steps:
	status=0; \
	for step in $(STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) $$step GATE_NETLIST=$(B)/final.v; then result=passed; else result=failed; status=1; fi; \
	  echo "signoff step $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

signoff:
	mkdir -p build
	status=0; \
	$(MAKE) signoff-steps LEVEL=divcomb STEPS="$(SIGNOFF_PREP)" > build/signoff_divcomb.log 2>&1 || status=1; \
	$(MAKE) signoff-steps LEVEL=divcomb_compact STEPS="$(COMPACT_STEPS)" > build/signoff_divcomb_compact.log 2>&1 & compact=$$!; \
	$(MAKE) signoff-steps LEVEL=divcomb_wide STEPS="$(WIDE_STEPS)" > build/signoff_divcomb_wide.log 2>&1 & wide=$$!; \
	$(MAKE) signoff-steps LEVEL=divcomb STEPS="$(SIGNOFF_STEPS)" >> build/signoff_divcomb.log 2>&1 & base=$$!; \
	$(MAKE) signoff-steps LEVEL=divcomb STEPS="$(B1_STEPS)" > build/signoff_divcomb_b1.log 2>&1 & b1=$$!; \
	$(MAKE) signoff-steps LEVEL=divcomb STEPS="$(B2_STEPS)" > build/signoff_divcomb_b2.log 2>&1 & b2=$$!; \
	wait $$base || status=1; \
	wait $$b1 || status=1; \
	wait $$b2 || status=1; \
	wait $$compact || status=1; \
	wait $$wide || status=1; \
	for level in divcomb divcomb_b1 divcomb_b2 divcomb_compact divcomb_wide; do \
	  grep -h '^signoff step\|^SIGNOFF ' build/signoff_$$level.log | sed "s/^/$$level: /"; \
	done; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(B)

FORCE:

# Own gate-level checks
#
# Scan shift through every chain, and unknown outputs after reset, on a gate-level
# netlist (GATE_NETLIST picks it, $(B)/final.v once routed). A self-test passes only
# when its check passes on the netlist and fails on a copy with a known fault.

G := $(if $(FLOW_VARIANT),build/$(FLOW_VARIANT)/gate,build/gate)
GATE_NETLIST ?= $(B)/8_place_detail.v
CELL_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/libs.ref/sg13g2_sram/verilog/$(SRAM).v
XPROP_CASE := tests/cases/latency/
XPROP_CYCLES := 30000
SCAN_FAULTS := scan-cut scan-swap

.PHONY: scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest

$(G):
	mkdir -p $@

# File list of the models, a netlist and a testbench: $(call gate_list,NETLIST,TESTBENCH,LIST)
gate_list = printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(1) $(2) > $(3)

# Chain lengths traced in the netlist, then a pseudo-random pattern through every chain
scan-sim: $(GATE_NETLIST) | $(G)
	tclsh scripts/scan_chains.tcl $(GATE_NETLIST) $(G)/scan_chains.f
	$(call gate_list,$(GATE_NETLIST),tb/gate/scan_shift_tb.sv,$(G)/scan_sim.f)
	$(call gate_sim_run,$(G)/scan_sim.f,scan_shift_tb,$(G)/scan_sim.log,-f $(G)/scan_chains.f) \
	  || { grep 'scan_shift_tb\|SCAN SHIFT' $(G)/scan_sim.log || tail -20 $(G)/scan_sim.log; exit 1; }
	grep 'scan_shift_tb: chain\|SCAN SHIFT' $(G)/scan_sim.log

# Each faulty copy must fail the chain trace, and fail the shift against the intact lengths
scan-sim-selftest: scan-sim
	for fault in $(SCAN_FAULTS); do \
	  tclsh scripts/netlist_fault.tcl $(GATE_NETLIST) $$fault $(G)/$$fault.v || exit 1; \
	  tclsh scripts/scan_chains.tcl $(G)/$$fault.v $(G)/$$fault.chains.f > $(G)/$$fault.chains.log; \
	  grep -q ' faults in ' $(G)/$$fault.chains.log \
	    || { echo "scan-sim-selftest: the chain trace missed $$fault"; exit 1; }; \
	  grep -v ', [0-9]* flops$$' $(G)/$$fault.chains.log; \
	  $(call gate_list,$(G)/$$fault.v,tb/gate/scan_shift_tb.sv,$(G)/$$fault.f); \
	  $(call gate_sim_run,$(G)/$$fault.f,scan_shift_tb,$(G)/$$fault.log,-f $(G)/scan_chains.f); \
	  grep -q '^SCAN SHIFT FAIL' $(G)/$$fault.log \
	    || { echo "scan-sim-selftest: the shift missed $$fault"; tail -20 $(G)/$$fault.log; exit 1; }; \
	  grep -o 'scan_shift_tb: chain .* unknown$$\|SCAN SHIFT FAIL.*' $(G)/$$fault.log; \
	done
	@echo "scan-sim-selftest: every fault seen ($(SCAN_FAULTS))"

# Functional mode from the unknown start, both resets, then a case's registers and symbols
xprop-sim: $(GATE_NETLIST) | $(G)
	$(call gate_list,$(GATE_NETLIST),tb/gate/xprop_tb.sv,$(G)/xprop_sim.f)
	$(call gate_sim_run,$(G)/xprop_sim.f,xprop_tb,$(G)/xprop_sim.log,+case=$(XPROP_CASE) +cycles=$(XPROP_CYCLES)) \
	  || { grep 'xprop_tb\|XPROP' $(G)/xprop_sim.log || tail -20 $(G)/xprop_sim.log; exit 1; }
	grep 'xprop_tb\|XPROP' $(G)/xprop_sim.log

xprop-sim-selftest: xprop-sim
	tclsh scripts/netlist_fault.tcl $(GATE_NETLIST) reset-float $(G)/reset-float.v
	$(call gate_list,$(G)/reset-float.v,tb/gate/xprop_tb.sv,$(G)/reset-float.f)
	$(call gate_sim_run,$(G)/reset-float.f,xprop_tb,$(G)/reset-float.log,+case=$(XPROP_CASE) +cycles=$(XPROP_CYCLES)); \
	  grep -q '^XPROP FAIL' $(G)/reset-float.log \
	    || { echo "xprop-sim-selftest: the floating reset was missed"; tail -20 $(G)/reset-float.log; exit 1; }
	grep '^xprop_tb: .* cycles, \|^XPROP FAIL' $(G)/reset-float.log
	@echo "xprop-sim-selftest: the floating reset was seen"

# Revision B1
#
# The ECO patch holds the hand-written B1 changes. It applies to a copy of the
# frozen sources, where the copy's own generator then writes B1's cases, and B1's
# layout is A0's routed database with spare cells rewired by the ECO script.
B1 := build/b1
B1_DESIGN := eco/divcomb_b1.json
B1_SOURCES = $(filter-out doc/spare_map.rst doc/spare_map_a0.rst doc/spare_map_b2.rst,$(shell git ls-files rtl tb model design.json 'doc/*.rst'))
B1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B1_DESIGN)"))["files"]))')
B1_START ?= $(B1)/a0/final.odb

.PHONY: b1-src b1-bench b1-synth b1-equivalence b1-eco b1-eco-placed b1-gds b1-xor b1-signoff

# A patch that no longer applies stops here, before any case is written
$(B1)/src.ok: eco/b1.patch $(B1_SOURCES)
	rm -rf $(B1)/src $@
	mkdir -p $(B1)/src
	cp --parents $(B1_SOURCES) $(B1)/src
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(B1)/src < eco/b1.patch > $(B1)/patch.log 2>&1 \
	  || { cat $(B1)/patch.log; echo "b1-src: eco/b1.patch does not apply to the A0 sources" >&2; exit 1; }
	python3 $(B1)/src/model/test_model.py > $(B1)/cases.log 2>&1 \
	  || { tail -20 $(B1)/cases.log; echo "b1-src: the patched model fails its own checks" >&2; exit 1; }
	python3 $(B1)/src/model/make_cases.py --out $(B1)/src/tests/cases >> $(B1)/cases.log 2>&1 \
	  || { tail -20 $(B1)/cases.log; echo "b1-src: the patched generator wrote no cases" >&2; exit 1; }
	tail -1 $(B1)/cases.log
	touch $@

b1-src: $(B1)/src.ok

# The compact derivative builds from the same patched copy
$(B1)/src/%: $(B1)/src.ok ;

# Testbench runs of B1's design description and the directed runs on the patched copy, each judged by its last line
b1-bench: $(B1)/src.ok
	sed -E 's#^(rtl|tb)/#$(B1)/src/\1/#' $(B1)/src/tb/bench.f > $(B1)/bench.f
	python3 -c 'import json; d = json.load(open("$(B1_DESIGN)")); \
	  [print(p, "+period_ns=%s" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' > $(B1)/bench_runs.txt
	for name in $(REVIEW_RUNS); do echo "+test=$$name +cases=$(B1)/src/tests/cases/ +period_ns=9.615"; done >> $(B1)/bench_runs.txt
	passed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/.*test=([a-z_]+).*/\1/'); \
	  total=$$((total + 1)); \
	  $(call bench_run,$(B1)/bench.f,divcomb_tb,$(B1)/bench_$$name.log,$$plusargs) || true; \
	  if [ "$$(grep -v '^- ' $(B1)/bench_$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "b1-bench: $$name passed"; \
	  else \
	    echo "b1-bench: $$name failed"; tail -5 $(B1)/bench_$$name.log; \
	  fi; \
	done < $(B1)/bench_runs.txt; \
	echo "b1-bench: $$passed of $$total runs passed"; \
	[ $$passed -eq $$total ]

# Synthesis of the patched RTL, the reference of B1's equivalence check
$(B1)/synth.v: $(B1)/src.ok $(SYNTH_SCRIPT) tools/tools.mk $(LIB_SLOW) $(SDC_FILES)
	rm -rf $(B1)/1_synth_stages
	RTL="$(B1_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(B1)/1_synth_stages SYNTH_REPORT=$(B1)/synth.rpt \
	SYNTH_UNITS=$(B1)/synth_units.txt $(call synth_run,$(B1)/synth.log)

b1-synth: $(B1)/synth.v

# B1's routed netlist against the patched RTL, with the patched synthesis as hints
$(B1)/equivalence.ok: $(B1)/final.v $(B1)/synth.v $(EQUIVALENCE_SCRIPT) tools/tools.mk
	RTL="$(B1_RTL)" $(call equivalence_run,$(B1)/final.v,$(B1)/equivalence)
	touch $@

b1-equivalence: $(B1)/equivalence.ok

# A copy of A0's routed layout is B1's start, so that a rebuild of A0 during B1's
# sign-off cannot change the start that its frozen check compares against
$(B1)/a0/final.%: $(B)/final.%
	mkdir -p $(B1)/a0
	cp $< $@

# The ECO on A0's routed database, and a trial on the placed one
$(B1)/final.odb: $(B1_START) eco/b1_eco.tcl flow/open_corners.tcl flow/hooks.tcl flow/settings/place.tcl \
                 flow/settings/route.tcl $(SDC_FILES)
	mkdir -p $(B1)
	FLOW_IN=$(B1_START) FLOW_OUT=$(B1)/final B1_CLOCKED=1 $(call pnr_run,eco/b1_eco.tcl,$(B1)/b1_eco.log)
	grep -E '^b1: (change [12] uses|[0-9]+ markers|limits)' $(B1)/b1_eco.log
	cat $(B1)/final_timing.rpt | sed -n '1,10p'

$(B1)/final.def: $(B1)/final.odb ;
$(B1)/final.v: $(B1)/final.odb ;

b1-eco: $(B1)/final.odb

# B1's routed DEF and netlist against the digests of its record run b1u
b1-unchanged: $(B1)/final.def $(B1)/final.v
	sha256sum --check runs/b1u_final.sha256

b1-eco-placed: $(B)/8_place_detail.odb
	mkdir -p $(B1)/placed
	FLOW_IN=$< FLOW_OUT=$(B1)/placed/b1 B1_CLOCKED=0 $(call pnr_run,eco/b1_eco.tcl,$(B1)/placed/b1_eco.log)
	grep -E '^b1: change [12] uses' $(B1)/placed/b1_eco.log
	cat $(B1)/placed/b1_timing.rpt | sed -n '1,10p'

# B1's GDS, and the XOR with A0's on the layers through Contact
$(B1)/final.gds: $(B1)/final.def flow/stream_gds.py $(GDS_CELLS)
	$(STREAM) -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd cells="$(GDS_CELLS)" \
	  -rd def_file=$< -rd out=$@ -r flow/stream_gds.py > $(B1)/stream_gds.log 2>&1 \
	  || { tail -20 $(B1)/stream_gds.log; rm -f $@; exit 1; }
	tail -1 $(B1)/stream_gds.log

b1-gds: $(B1)/final.gds

$(B1)/xor.txt: $(B1)/a0/final.gds $(B1)/final.gds scripts/base_layer_xor.py
	klayout -b -r scripts/base_layer_xor.py -rd a=$(B1)/a0/final.gds -rd b=$(B1)/final.gds \
	  -rd properties=$(KIT)/libs.tech/klayout/tech/sg13g2.lyp -rd stream_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  -rd report=$@.new -rd threads=$(THREADS) > $(B1)/xor.log 2>&1 \
	  || { tail -20 $(B1)/xor.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

b1-xor: $(B1)/xor.txt

# Whole sign-off of B1, in a folder of its own
b1-signoff: $(B1)/src.ok $(B1)/synth.v $(B1)/a0/final.def $(B1)/final.def $(B1)/final.gds $(B1)/xor.txt
	$(SIGNOFF) run signoff/divcomb_b1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B1)/signoff

# Revision B2
#
# A second patch, applied after B1's to a copy, holds every source change of the
# mute bits, and B2's layout is B1's routed database with more spare cells rewired
# by its own ECO script. The mute run is outside sign-off's bench, which takes
# twelve runs, all of them B1's.
B2 := build/b2
B2_DESIGN := eco/divcomb_b2.json
B2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B2_DESIGN)"))["files"]))')
B2_START ?= $(B2)/b1/final.odb
B2_RUNS := $(REVIEW_RUNS) mute

.PHONY: b2-src b2-bench b2-synth b2-equivalence b2-eco b2-gds b2-xor b2-signoff b2-mute-late b2-floorplan \
        b2-scan-sim b2-xprop-sim

$(B2)/src.ok: eco/b1.patch eco/b2.patch $(B1_SOURCES)
	rm -rf $(B2)/src $@
	mkdir -p $(B2)/src
	cp --parents $(B1_SOURCES) $(B2)/src
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(B2)/src < eco/b1.patch > $(B2)/patch.log 2>&1 \
	  || { cat $(B2)/patch.log; echo "b2-src: eco/b1.patch does not apply to the A0 sources" >&2; exit 1; }
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(B2)/src < eco/b2.patch >> $(B2)/patch.log 2>&1 \
	  || { cat $(B2)/patch.log; echo "b2-src: eco/b2.patch does not apply after eco/b1.patch" >&2; exit 1; }
	python3 $(B2)/src/model/test_model.py > $(B2)/cases.log 2>&1 \
	  || { tail -20 $(B2)/cases.log; echo "b2-src: the patched model fails its own checks" >&2; exit 1; }
	python3 $(B2)/src/model/make_cases.py --out $(B2)/src/tests/cases >> $(B2)/cases.log 2>&1 \
	  || { tail -20 $(B2)/cases.log; echo "b2-src: the patched generator wrote no cases" >&2; exit 1; }
	tail -1 $(B2)/cases.log
	touch $@

b2-src: $(B2)/src.ok

$(B2)/src/%: $(B2)/src.ok ;

# B2's design description, the directed runs and the mute run on the doubly patched
# copy, each judged by its last line. The mute run reads the cycle of each CTRL write
# from the register file, so it alone is built with MUTE_PROBE.
b2-bench: $(B2)/src.ok
	sed -E 's#^(rtl|tb)/#$(B2)/src/\1/#' $(B2)/src/tb/bench.f > $(B2)/bench.f
	python3 -c 'import json; d = json.load(open("$(B2_DESIGN)")); \
	  [print(p, "+period_ns=%s" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' > $(B2)/bench_runs.txt
	for name in $(B2_RUNS); do echo "+test=$$name +cases=$(B2)/src/tests/cases/ +period_ns=9.615"; done >> $(B2)/bench_runs.txt
	passed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/.*test=([a-z_]+).*/\1/'); \
	  probe=; [ $$name = mute ] && probe=+define+MUTE_PROBE; \
	  total=$$((total + 1)); \
	  timeout $(REVIEW_TIMEOUT) $(call bench_run,$(B2)/bench.f,divcomb_tb,$(B2)/bench_$$name.log,$$probe $$plusargs) || true; \
	  if [ "$$(grep -v '^- ' $(B2)/bench_$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "b2-bench: $$name passed"; \
	  else \
	    echo "b2-bench: $$name failed"; tail -5 $(B2)/bench_$$name.log; \
	  fi; \
	done < $(B2)/bench_runs.txt; \
	echo "b2-bench: $$passed of $$total runs passed"; \
	[ $$passed -eq $$total ]

# Synthesis of the doubly patched RTL, the reference of B2's equivalence check
$(B2)/synth.v: $(B2)/src.ok $(SYNTH_SCRIPT) tools/tools.mk $(LIB_SLOW) $(SDC_FILES)
	rm -rf $(B2)/1_synth_stages
	RTL="$(B2_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(B2)/1_synth_stages SYNTH_REPORT=$(B2)/synth.rpt \
	SYNTH_UNITS=$(B2)/synth_units.txt $(call synth_run,$(B2)/synth.log)

b2-synth: $(B2)/synth.v

$(B2)/equivalence.ok: $(B2)/final.v $(B2)/synth.v $(EQUIVALENCE_SCRIPT) tools/tools.mk
	RTL="$(B2_RTL)" $(call equivalence_run,$(B2)/final.v,$(B2)/equivalence)
	touch $@

b2-equivalence: $(B2)/equivalence.ok

# Copies of B1's routed layout and A0's GDS are B2's start and XOR reference
$(B2)/b1/final.%: $(B1)/final.%
	mkdir -p $(B2)/b1
	cp $< $@

$(B2)/a0/final.gds: $(B)/final.gds
	mkdir -p $(B2)/a0
	cp $< $@

$(B2)/final.odb: $(B2_START) eco/b2_eco.tcl flow/open_corners.tcl flow/hooks.tcl flow/settings/place.tcl \
                 flow/settings/route.tcl $(SDC_FILES)
	mkdir -p $(B2)
	FLOW_IN=$(B2_START) FLOW_OUT=$(B2)/final $(call pnr_run,eco/b2_eco.tcl,$(B2)/b2_eco.log)
	grep -E '^b2: (change 3 uses|[0-9]+ markers|[0-9]+ nets touched|limits)' $(B2)/b2_eco.log
	sed -n '1,12p' $(B2)/final_timing.rpt

$(B2)/final.def: $(B2)/final.odb ;
$(B2)/final.v: $(B2)/final.odb ;

b2-eco: $(B2)/final.odb

# B2's routed DEF and netlist against the digests of its record run b2n
b2-unchanged: $(B2)/final.def $(B2)/final.v
	sha256sum --check runs/b2n_final.sha256

$(B2)/final.gds: $(B2)/final.def flow/stream_gds.py $(GDS_CELLS)
	$(STREAM) -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd cells="$(GDS_CELLS)" \
	  -rd def_file=$< -rd out=$@ -r flow/stream_gds.py > $(B2)/stream_gds.log 2>&1 \
	  || { tail -20 $(B2)/stream_gds.log; rm -f $@; exit 1; }
	tail -1 $(B2)/stream_gds.log

b2-gds: $(B2)/final.gds

# Base layers through Contact against release 1.1-A0's
$(B2)/xor.txt: $(B2)/a0/final.gds $(B2)/final.gds scripts/base_layer_xor.py
	klayout -b -r scripts/base_layer_xor.py -rd a=$(B2)/a0/final.gds -rd b=$(B2)/final.gds \
	  -rd properties=$(KIT)/libs.tech/klayout/tech/sg13g2.lyp -rd stream_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  -rd report=$@.new -rd threads=$(THREADS) > $(B2)/xor.log 2>&1 \
	  || { tail -20 $(B2)/xor.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

b2-xor: $(B2)/xor.txt

b2-signoff: $(B2)/src.ok $(B2)/synth.v $(B2)/b1/final.def $(B2)/final.def $(B2)/final.gds $(B2)/xor.txt
	$(SIGNOFF) run signoff/divcomb_b2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B2)/signoff

# The mute run on the doubly patched RTL, and on a copy whose mute reaches the enable
# flop one cycle late, which must fail. A run that hangs or cannot be built fails.
MUTE_RUN = +define+MUTE_PROBE +test=mute +cases=$(B2)/src/tests/cases/ +period_ns=9.615

b2-mute-late: $(B2)/src.ok
	rm -rf $(B2)/mute_late
	python3 scripts/mutant_copy.py --source $(B2)/src mute_late $(B2)/mute_late
	sed -E 's#^(rtl|tb)/#$(B2)/src/\1/#' $(B2)/src/tb/bench.f > $(B2)/mute_late/rtl.f
	timeout $(REVIEW_TIMEOUT) $(call bench_run,$(B2)/mute_late/rtl.f,divcomb_tb,$(B2)/mute_late/rtl.log,$(MUTE_RUN)) || true
	timeout $(REVIEW_TIMEOUT) $(call bench_run,$(B2)/mute_late/bench.f,divcomb_tb,$(B2)/mute_late/mutant.log,$(MUTE_RUN)) || true
	intact=$$(grep -v '^- ' $(B2)/mute_late/rtl.log | tail -n 1); \
	mutated=$$(grep -v '^- ' $(B2)/mute_late/mutant.log | tail -n 1); \
	echo "b2-mute-late: mute run on the RTL: $$intact"; \
	echo "b2-mute-late: mute run on the late mute: $$mutated"; \
	grep -m 2 '^ERROR' $(B2)/mute_late/mutant.log | sed 's/^/b2-mute-late:   /'; \
	[ "$$intact" = "BENCH PASS" ] && [ "$${mutated#BENCH FAIL}" != "$$mutated" ]

# Floorplan and scan targets, scan shift and the four-state run on B2's final layout
b2-floorplan: $(B2)/final.odb
	FLOW_IN=$(B2)/final.odb $(call pnr_run,scripts/check_floorplan.tcl,$(B2)/check_floorplan.log) \
	  || { grep -E '^(FAIL|Error|check_floorplan)' $(B2)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|^check_floorplan' $(B2)/check_floorplan.log

b2-scan-sim: $(B2)/final.v
	$(MAKE) scan-sim GATE_NETLIST=$(B2)/final.v G=$(B2)/gate

b2-xprop-sim: $(B2)/final.v
	$(MAKE) xprop-sim GATE_NETLIST=$(B2)/final.v G=$(B2)/gate XPROP_CASE=$(B2)/src/tests/cases/latency/

# Nets whose wires the ECO changed, from its start and final DEF: every one must be a
# net that the ECO touched or one that its log names as moved. A spare flop's output
# net that the ECO renamed counts once here, and under both names in a comparison by
# name (ECO_START, ECO_FINAL and ECO_LOG pick another ECO)
ECO_START ?= $(B2)/b1/final.def
ECO_FINAL ?= $(B2)/final.def
ECO_LOG ?= $(B2)/b2_eco.log
ECO_CHECK := $(B2)/eco_reroutes
eco_reroutes_run = python3 scripts/eco_reroutes.py $(1) $(2) --log $(3)

.PHONY: eco-reroutes eco-reroutes-selftest
eco-reroutes: $(ECO_START) $(ECO_FINAL) $(ECO_LOG)
	mkdir -p $(ECO_CHECK)
	$(call eco_reroutes_run,$(ECO_START),$(ECO_FINAL),$(ECO_LOG)) > $(ECO_CHECK)/report.txt \
	  || { cat $(ECO_CHECK)/report.txt; exit 1; }
	cat $(ECO_CHECK)/report.txt

# A log that leaves out its last moved net, a final DEF with one more net moved by a
# track, and an empty final DEF: each must fail
eco-reroutes-selftest: $(ECO_START) $(ECO_FINAL) $(ECO_LOG)
	mkdir -p $(ECO_CHECK)
	awk '/ other nets rerouted: / { $$2 = $$2 - 1; NF = NF - 1 } { print }' $(ECO_LOG) > $(ECO_CHECK)/log-short.log
	! cmp -s $(ECO_LOG) $(ECO_CHECK)/log-short.log
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	     nets && !done && /^ *- / { name = $$2 } \
	     nets && !done && /\+ ROUTED Metal[2-5] \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { $$6 = $$6 + 420; done = 1; \
	       print name > "$(ECO_CHECK)/wire-shifted.net" } { print }' $(ECO_FINAL) > $(ECO_CHECK)/wire-shifted.def
	! cmp -s $(ECO_FINAL) $(ECO_CHECK)/wire-shifted.def
	: > $(ECO_CHECK)/def-empty.def
	for fault in log-short wire-shifted def-empty; do \
	  final=$(ECO_FINAL); log=$(ECO_LOG); \
	  [ $$fault = log-short ] && log=$(ECO_CHECK)/$$fault.log; \
	  [ $$fault = log-short ] || final=$(ECO_CHECK)/$$fault.def; \
	  if $(call eco_reroutes_run,$(ECO_START),$$final,$$log) > $(ECO_CHECK)/$$fault.txt 2>&1; then \
	    echo "eco-reroutes-selftest: the check passed $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(ECO_CHECK)/$$fault.txt \
	    || { echo "eco-reroutes-selftest: no verdict on $$fault"; tail -5 $(ECO_CHECK)/$$fault.txt; exit 1; }; \
	done
	grep -qF "moved but not in the log: $$(cat $(ECO_CHECK)/wire-shifted.net | tr -d '\\')" $(ECO_CHECK)/wire-shifted.txt \
	  || { echo "eco-reroutes-selftest: the shifted net is not the one named"; exit 1; }
	@echo "eco-reroutes-selftest: every fault seen (log-short wire-shifted def-empty)"

# Derivative with three 1024x64 SRAMs
#
# A third patch, applied after B1's and B2's to a copy, puts one 1024x64 macro per
# path in place of the even and odd 1024x32 macros. The derivative carries B2's
# function, so its cases are B2's and its bench runs are those of make b2-bench.
WIDE := build/wide
WIDE_DESIGN := eco/divcomb_wide.json
WIDE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WIDE_DESIGN)"))["files"]))')

.PHONY: wide-src wide-bench wide-synth wide-lint

$(WIDE)/src.ok: eco/b1.patch eco/b2.patch eco/wide.patch $(B1_SOURCES)
	rm -rf $(WIDE)/src $@
	mkdir -p $(WIDE)/src
	cp --parents $(B1_SOURCES) $(WIDE)/src
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE)/src < eco/b1.patch > $(WIDE)/patch.log 2>&1 \
	  || { cat $(WIDE)/patch.log; echo "wide-src: eco/b1.patch does not apply to the A0 sources" >&2; exit 1; }
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE)/src < eco/b2.patch >> $(WIDE)/patch.log 2>&1 \
	  || { cat $(WIDE)/patch.log; echo "wide-src: eco/b2.patch does not apply after eco/b1.patch" >&2; exit 1; }
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE)/src < eco/wide.patch >> $(WIDE)/patch.log 2>&1 \
	  || { cat $(WIDE)/patch.log; echo "wide-src: eco/wide.patch does not apply after eco/b2.patch" >&2; exit 1; }
	python3 $(WIDE)/src/model/test_model.py > $(WIDE)/cases.log 2>&1 \
	  || { tail -20 $(WIDE)/cases.log; echo "wide-src: the patched model fails its own checks" >&2; exit 1; }
	python3 $(WIDE)/src/model/make_cases.py --out $(WIDE)/src/tests/cases >> $(WIDE)/cases.log 2>&1 \
	  || { tail -20 $(WIDE)/cases.log; echo "wide-src: the patched generator wrote no cases" >&2; exit 1; }
	tail -1 $(WIDE)/cases.log
	touch $@

wide-src: $(WIDE)/src.ok

$(WIDE)/src/%: $(WIDE)/src.ok ;

# The design description's runs, the directed runs and the mute run, as make b2-bench
# runs them, on the derivative's copy
wide-bench: $(WIDE)/src.ok
	sed -E 's#^(rtl|tb)/#$(WIDE)/src/\1/#' $(WIDE)/src/tb/bench.f > $(WIDE)/bench.f
	python3 -c 'import json; d = json.load(open("$(WIDE_DESIGN)")); \
	  [print(p, "+period_ns=%s" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' > $(WIDE)/bench_runs.txt
	for name in $(B2_RUNS); do echo "+test=$$name +cases=$(WIDE)/src/tests/cases/ +period_ns=9.615"; done >> $(WIDE)/bench_runs.txt
	passed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/.*test=([a-z_]+).*/\1/'); \
	  probe=; [ $$name = mute ] && probe=+define+MUTE_PROBE; \
	  total=$$((total + 1)); \
	  timeout $(REVIEW_TIMEOUT) $(call bench_run,$(WIDE)/bench.f,divcomb_tb,$(WIDE)/bench_$$name.log,$$probe $$plusargs) || true; \
	  if [ "$$(grep -v '^- ' $(WIDE)/bench_$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "wide-bench: $$name passed"; \
	  else \
	    echo "wide-bench: $$name failed"; tail -5 $(WIDE)/bench_$$name.log; \
	  fi; \
	done < $(WIDE)/bench_runs.txt; \
	echo "wide-bench: $$passed of $$total runs passed"; \
	[ $$passed -eq $$total ]

# Synthesis of the derivative's RTL with the 1024x64 macro's timing, once per change
WIDE_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
WIDE_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT)/libs.ref/sg13g2_sram/lib/$(WIDE_SRAM)_slow_1p08V_125C.lib

$(WIDE)/synth.v: $(WIDE)/src.ok $(SYNTH_SCRIPT) tools/tools.mk $(WIDE_LIB_SLOW) $(SDC_FILES)
	rm -rf $(WIDE)/1_synth_stages
	RTL="$(WIDE_RTL)" LIB_SLOW="$(WIDE_LIB_SLOW)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(WIDE)/1_synth_stages \
	SYNTH_REPORT=$(WIDE)/synth.rpt SYNTH_UNITS=$(WIDE)/synth_units.txt $(call synth_run,$(WIDE)/synth.log)
	cat $(WIDE)/synth_units.txt

wide-synth: $(WIDE)/synth.v

# Lint of the derivative's RTL beside B2's. Every warning on the derivative must also
# stand on B2's RTL, by kind, file and message, and an error fails.
wide-lint: $(WIDE)/src.ok $(B2)/src.ok
	for level in $(B2) $(WIDE); do \
	  sed -E "s#^(rtl|tb)/#$$level/src/\1/#" $$level/src/tb/bench.f | grep -v '/divcomb_tb.sv$$' > $$level/lint.f; \
	  $(call lint_run,$$level/lint.f,divcomb,$$level/lint.log) || { tail -5 $$level/lint.log; echo "wide-lint: no lint of $$level"; exit 1; }; \
	  if grep '^%Error' $$level/lint.log; then echo "wide-lint: errors in $$level"; exit 1; fi; \
	  grep '^%Warning' $$level/lint.log | grep -F "$$level/src/rtl/" | sed -E "s#$$level/src/##; s#:[0-9]+:[0-9]+:#:#" \
	    | sort > $$level/lint_warnings.txt; \
	done
	new=$$(comm -13 $(B2)/lint_warnings.txt $(WIDE)/lint_warnings.txt); \
	echo "wide-lint: $$(wc -l < $(WIDE)/lint_warnings.txt) warnings on the derivative's RTL, $$(wc -l < $(B2)/lint_warnings.txt) on B2's"; \
	[ -z "$$new" ] || { echo "wide-lint: warnings that B2's RTL does not have:"; echo "$$new"; exit 1; }

# Directed runs of the derivative with three 1024x64 SRAMs
#
# Joins after pair loads on odd and on even words (review W1), burst starts at
# every frame start offset (W2), fills that meet a write, and overrun and underrun
# at the span of 2,048 words, and pair loads in the cycle in which their path
# joins and in the two cycles before it. scripts/wide_cases.py writes their cases
# with the model of the copy that runs them, so that they run on B2's copy too,
# which has the same function. They are built with the testbench's issue probe,
# which holds the issue cycle of every beat to the model's. A run is judged by its
# last line, so one that hangs or cannot be built fails.
WIDE_DIRECTED_RUNS := wide_join wide_start wide_fill wide_span wide_lead wide_pair_load_join wide_pair_load_late
WIDE_JOIN_RUNS := wide_join wide_fill wide_lead
directed_plusargs = +define+MUTE_PROBE +test=$(2) +cases=$(1)/src/tests/cases/ +period_ns=9.615

.PHONY: wide-directed wide-directed-b2 wide-carry-stale wide-fill-late-join wide-fill-mutants

# Cases of the directed runs in a patched copy: $(call directed_cases,COPY)
define directed_cases
$(1)/directed.ok: $(1)/src.ok scripts/wide_cases.py
	python3 scripts/wide_cases.py --source $(1)/src > $(1)/directed_cases.log 2>&1 \
	  || { tail -20 $(1)/directed_cases.log; echo "wide_cases.py wrote no cases into $(1)/src" >&2; exit 1; }
	grep -E '^wide_[a-z_]+( +cycles|: issue cycles)' $(1)/directed_cases.log
	touch $$@
endef

$(eval $(call directed_cases,$(WIDE)))
$(eval $(call directed_cases,$(B2)))

# Every directed run on a copy, with the latency figures: $(call directed_runs,COPY,TARGET)
define directed_runs
	mkdir -p $(1)/directed
	sed -E 's#^(rtl|tb)/#$(1)/src/\1/#' $(1)/src/tb/bench.f > $(1)/directed/bench.f
	passed=0; total=0; \
	for name in $(WIDE_DIRECTED_RUNS); do \
	  total=$$((total + 1)); \
	  timeout $(REVIEW_TIMEOUT) $(call bench_run,$(1)/directed/bench.f,divcomb_tb,$(1)/directed/$$name.log,$(call directed_plusargs,$(1),$$name)) || true; \
	  verdict=$$(grep -v '^- ' $(1)/directed/$$name.log | tail -n 1); \
	  echo "$(2): $$name: $$verdict, $$(grep -h '^FIGURE ready_to_beat_cycles' $(1)/directed/$$name.log)"; \
	  grep -h '^latency sample beat' $(1)/directed/$$name.log | sed 's/^/$(2):   /'; \
	  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else tail -5 $(1)/directed/$$name.log; fi; \
	done; \
	sed -n 's/^wide_start: ready to first beat/$(2): wide_start, ready to first beat in the model/p' $(1)/directed_cases.log; \
	echo "$(2): $$passed of $$total runs passed"; \
	[ $$passed -eq $$total ]
endef

wide-directed: $(WIDE)/directed.ok
	$(call directed_runs,$(WIDE),wide-directed)

wide-directed-b2: $(B2)/directed.ok
	$(call directed_runs,$(B2),wide-directed-b2)

# The join runs on the wide RTL and on a mutant copy: $(call join_mutant,MUTANT,TARGET,WHAT,PATTERN). The
# RTL must pass them all, and the copy must fail at least one with a verdict that contains PATTERN.
define join_mutant
	rm -rf $(WIDE)/$(1)
	python3 scripts/mutant_copy.py --source $(WIDE)/src $(1) $(WIDE)/$(1)
	sed -E 's#^(rtl|tb)/#$(WIDE)/src/\1/#' $(WIDE)/src/tb/bench.f > $(WIDE)/$(1)/rtl.f
	failed=0; caught=0; \
	for name in $(WIDE_JOIN_RUNS); do \
	  for copy in rtl mutant; do \
	    list=$(WIDE)/$(1)/rtl.f; [ $$copy = mutant ] && list=$(WIDE)/$(1)/bench.f; \
	    timeout $(REVIEW_TIMEOUT) $(call bench_run,$$list,divcomb_tb,$(WIDE)/$(1)/$${copy}_$$name.log,$(call directed_plusargs,$(WIDE),$$name)) || true; \
	  done; \
	  intact=$$(grep -v '^- ' $(WIDE)/$(1)/rtl_$$name.log | tail -n 1); \
	  mutated=$$(grep -v '^- ' $(WIDE)/$(1)/mutant_$$name.log | tail -n 1); \
	  echo "$(2): $$name on the RTL: $$intact"; \
	  echo "$(2): $$name on the $(3): $$mutated"; \
	  grep -m 2 '^ERROR' $(WIDE)/$(1)/mutant_$$name.log | sed 's/^/$(2):   /'; \
	  [ "$$intact" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  case "$$mutated" in "BENCH FAIL"*"$(4)"*) caught=$$((caught + 1));; esac; \
	done; \
	echo "$(2): RTL failed $$failed, $(3) caught by $$caught of $(words $(WIDE_JOIN_RUNS)) runs"; \
	[ $$failed -eq 0 ] && [ $$caught -gt 0 ]
endef

# The carry filled at the pair load from the loaded address instead of at the rejoin
wide-carry-stale: $(WIDE)/directed.ok
	$(call join_mutant,carry_stale,wide-carry-stale,stale carry,)

# A joining candidate's fill in the rejoin cycle only, without the fill in the frame's
# last beat. Its run must fail on the issue cycle of a beat.
wide-fill-late-join: $(WIDE)/directed.ok
	$(call join_mutant,fill_late_join,wide-fill-late-join,late join fill,was issued in cycle)

# Every directed run on the RTL and on a copy with each surviving mutant of
# sign-off's draw in the fill logic. A run that neither passes nor fails on the
# beats (a hang or a copy that does not build) fails the target, and so does
# sat0_join_fill or load_fill_offset getting through every run. The other three
# pass as long as the RTL does, because no run can tell them from it.
WIDE_FILL_MUTANTS := fill_every_cycle early_fill_aligned stamp_need_offset sat0_join_fill load_fill_offset
WIDE_FILL_REQUIRED := sat0_join_fill load_fill_offset

wide-fill-mutants: $(WIDE)/directed.ok
	rm -rf $(WIDE)/fill_mutants
	mkdir -p $(WIDE)/fill_mutants
	sed -E 's#^(rtl|tb)/#$(WIDE)/src/\1/#' $(WIDE)/src/tb/bench.f > $(WIDE)/fill_mutants/rtl.f
	for name in $(WIDE_FILL_MUTANTS); do \
	  python3 scripts/mutant_copy.py --source $(WIDE)/src $$name $(WIDE)/fill_mutants/$$name || exit 1; \
	done
	broken=0; missed=0; \
	for copy in rtl $(WIDE_FILL_MUTANTS); do \
	  list=$(WIDE)/fill_mutants/$$copy/bench.f; [ $$copy = rtl ] && list=$(WIDE)/fill_mutants/rtl.f; \
	  caught=""; \
	  for run in $(WIDE_DIRECTED_RUNS); do \
	    log=$(WIDE)/fill_mutants/$${copy}_$$run.log; \
	    timeout $(REVIEW_TIMEOUT) $(call bench_run,$$list,divcomb_tb,$$log,$(call directed_plusargs,$(WIDE),$$run)) || true; \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ]; then :; \
	    elif [ $$copy != rtl ] && [ "$${verdict#BENCH FAIL}" != "$$verdict" ]; then \
	      caught="$$caught $$run"; \
	      grep -m 1 '^ERROR' $$log | sed "s/^/wide-fill-mutants:   $$run: /"; \
	    else \
	      broken=$$((broken + 1)); echo "wide-fill-mutants: $$copy: $$run ends with: $$verdict"; \
	    fi; \
	  done; \
	  if [ $$copy = rtl ]; then echo "wide-fill-mutants: rtl: $(words $(WIDE_DIRECTED_RUNS)) runs checked"; \
	  elif [ -n "$$caught" ]; then echo "wide-fill-mutants: $$copy: caught by$$caught"; \
	  else \
	    echo "wide-fill-mutants: $$copy: caught by no run"; \
	    case " $(WIDE_FILL_REQUIRED) " in *" $$copy "*) missed=$$((missed + 1));; esac; \
	  fi; \
	done; \
	echo "wide-fill-mutants: $$broken runs neither passed nor failed on the beats, $$missed required mutants missed"; \
	[ $$broken -eq 0 ] && [ $$missed -eq 0 ]

# Proofs of the three fill-logic survivors that no run can tell from the RTL: the tracker
# and the three buffer controllers against a copy with the mutant, with one macro model
# for both copies. A proof passes only when the invariants and then the outputs end
# PASS, so a bounded or undecided result, a missing tool or a time-out fails it.
WIDE_PROVED_MUTANTS := fill_every_cycle early_fill_aligned stamp_need_offset
WIDE_PROOF_DEPTH := 4
WIDE_PROOF_TIMEOUT := 1800

.PHONY: wide-survivor-proofs wide-survivor-proofs-selftest

wide-survivor-proofs: $(WIDE)/src.ok
	failed=0; \
	for name in $(WIDE_PROVED_MUTANTS); do \
	  rm -rf $(WIDE)/proofs/$$name; \
	  python3 formal/survivor_proof.py --source $(WIDE)/src --mutant $$name --work $(WIDE)/proofs/$$name \
	    --depth $(WIDE_PROOF_DEPTH) --timeout $(WIDE_PROOF_TIMEOUT) || failed=$$((failed + 1)); \
	done; \
	echo "wide-survivor-proofs: $$failed of $(words $(WIDE_PROVED_MUTANTS)) proofs failed"; \
	[ $$failed -eq 0 ]

# The same proof on two mutants that the directed runs catch. Each must end with its
# invariants not proved, not with a tool or build error.
wide-survivor-proofs-selftest: $(WIDE)/src.ok
	$(MAKE) --no-print-directory wide-survivor-proofs WIDE_PROVED_MUTANTS="sat0_join_fill carry_stale" \
	  > $(WIDE)/proofs_selftest.log 2>&1 && { cat $(WIDE)/proofs_selftest.log; \
	  echo "wide-survivor-proofs-selftest: a caught mutant proved"; exit 1; } || true
	grep '^survivor-proof: [a-z0-9_]*: \(invariants: \|FAIL\)' $(WIDE)/proofs_selftest.log
	[ $$(grep -c '^survivor-proof: [a-z0-9_]*: FAIL: the relational invariants do not prove' \
	  $(WIDE)/proofs_selftest.log) -eq 2 ] || { echo "wide-survivor-proofs-selftest: a proof failed for another reason"; exit 1; }
	@echo "wide-survivor-proofs-selftest: sat0_join_fill and carry_stale do not prove"

# Survivors of the derivative's draw outside the fill logic, against A0's directed
# runs as the derivative's generator writes them
WIDE_MUTANT_RUNS := anchor_step_bit9:pair_load_beat

.PHONY: wide-mutant-cases
wide-mutant-cases: $(WIDE)/src.ok
	mkdir -p $(WIDE)/mutant_cases
	sed -E 's#^(rtl|tb)/#$(WIDE)/src/\1/#' $(WIDE)/src/tb/bench.f > $(WIDE)/mutant_cases/rtl.f
	$(call mutant_check,wide-mutant-cases,$(WIDE)/src,$(WIDE_MUTANT_RUNS),$(WIDE)/mutant_cases,$(WIDE)/mutant_cases/rtl.f,+cases=$(WIDE)/src/tests/cases/)

# Hand-off views
#
# Each revision's GDS, abstract LEF and netlist, its SPEF and timing model at
# each corner, the SDC of each mode and its spare cell map, written from its final
# layout into a folder of its own and checked once written. Each corner's model
# is written in a session of its own from constraints without set_driving_cell,
# because the model counts the clock port's driving cell into every arc.

V := $(if $(FLOW_VARIANT),build/$(FLOW_VARIANT)/views,build/views)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
LIB_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(KIT)/libs.ref/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_slow := $(LIB_SLOW)
VIEW_LIBS_typical := $(LIB_TYPICAL)
VIEW_LIBS_fast := $(LIB_FAST)

# A check passes only when its log has a PASS line, so one that cannot run fails
VIEW_CHECK_LEF := openroad -threads $(THREADS) -no_splash -exit
VIEW_CHECK_TIMING := sta -no_splash -exit

.PHONY: views views-a0 views-b1 views-lef-selftest spare-map

$(V)/model_sdc:
	mkdir -p $@

# Constraints of the models: every constraint file without its set_driving_cell lines
MODEL_SDC := $(patsubst constraints/%,$(V)/model_sdc/%,$(SDC_FILES))
$(MODEL_SDC): $(V)/model_sdc/%: constraints/% | $(V)/model_sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# One revision's views and checks: $(call views,FOLDER,REVISION,DATABASE,GDS)
define views
$(V)/$(1):
	mkdir -p $$@

$(V)/$(1)/$(TOP).gds: $(4) | $(V)/$(1)
	cp $$< $$@

$(V)/$(1)/$(TOP).lef: $(3) flow/views_abstract.tcl | $(V)/$(1)
	FLOW_IN=$(3) VIEW_LEF=$$@ VIEW_NETLIST=$(V)/$(1)/$(TOP).v \
	  $$(call pnr_run,flow/views_abstract.tcl,$(V)/$(1)/abstract.log)

$(V)/$(1)/$(TOP).v: $(V)/$(1)/$(TOP).lef ;

# SPEF and functional timing model, one corner a session
$(VIEW_CORNERS:%=$(V)/$(1)/$(TOP)_%.lib): $(V)/$(1)/$(TOP)_%.lib: $(3) flow/views_corner.tcl $(MODEL_SDC) \
    $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) | $(V)/$(1)
	FLOW_IN=$(3) VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_SPEF=$(V)/$(1)/$(TOP)_$$*.spef VIEW_SDC=$(V)/model_sdc/func.sdc \
	  VIEW_LIBRARY=$(TOP)_$$* VIEW_LIBERTY=$$@ $$(call pnr_run,flow/views_corner.tcl,$(V)/$(1)/corner_$$*.log)

$(VIEW_CORNERS:%=$(V)/$(1)/$(TOP)_%.spef): $(V)/$(1)/$(TOP)_%.spef: $(V)/$(1)/$(TOP)_%.lib ;

# Each mode's constraints as the timer reads them behind the clock tree
$(VIEW_MODES:%=$(V)/$(1)/$(TOP)_%.sdc): $(V)/$(1)/$(TOP)_%.sdc: constraints/%.sdc $(V)/$(1)/$(TOP)_slow.spef \
    flow/views_sdc.tcl $(SDC_FILES)
	FLOW_IN=$(3) VIEW_SPEF=$(V)/$(1)/$(TOP)_slow.spef VIEW_SDC=$$< VIEW_OUT=$$@ \
	  $$(call pnr_run,flow/views_sdc.tcl,$(V)/$(1)/sdc_$$*.log)

# Spare groups and the cells in use, with the short copy that make spare-map puts in doc/
$(V)/$(1)/spare_map.txt: $(3) scripts/spare_map.tcl | $(V)/$(1)
	FLOW_IN=$(3) SPARE_REVISION=$(2) SPARE_MAP=$$@ SPARE_DOC=$(V)/$(1)/spare_map.rst \
	  $$(call pnr_run,scripts/spare_map.tcl,$(V)/$(1)/spare_map.log)
	grep '^spare_map: $(2) has' $(V)/$(1)/spare_map.log

$(V)/$(1)/spare_map.rst: $(V)/$(1)/spare_map.txt ;

# The abstract read back beside the cells, and each model and SPEF onto the netlist
$(V)/$(1)/check_lef.ok: $(V)/$(1)/$(TOP).lef $(V)/$(1)/$(TOP).v flow/views_check_lef.tcl
	VIEW_LEF=$(V)/$(1)/$(TOP).lef VIEW_NETLIST=$(V)/$(1)/$(TOP).v \
	  $(VIEW_CHECK_LEF) flow/views_check_lef.tcl > $(V)/$(1)/check_lef.log 2>&1 || true
	grep -q '^PASS' $(V)/$(1)/check_lef.log || { tail -5 $(V)/$(1)/check_lef.log; exit 1; }
	sed -n 's/^views:/views-$(1):/p' $(V)/$(1)/check_lef.log
	touch $$@

$(VIEW_CORNERS:%=$(V)/$(1)/check_%.ok): $(V)/$(1)/check_%.ok: $(V)/$(1)/$(TOP)_%.lib $(V)/$(1)/$(TOP)_%.spef \
    $(V)/$(1)/$(TOP).v flow/views_check_timing.tcl
	VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_LIBERTY=$(V)/$(1)/$(TOP)_$$*.lib VIEW_LIBRARY=$(TOP)_$$* \
	  VIEW_NETLIST=$(V)/$(1)/$(TOP).v VIEW_SPEF=$(V)/$(1)/$(TOP)_$$*.spef \
	  $(VIEW_CHECK_TIMING) flow/views_check_timing.tcl > $(V)/$(1)/check_$$*.log 2>&1 || true
	grep -q '^PASS' $(V)/$(1)/check_$$*.log || { tail -5 $(V)/$(1)/check_$$*.log; exit 1; }
	sed -n 's/^views:/views-$(1):/p' $(V)/$(1)/check_$$*.log
	touch $$@

views-$(1): $(V)/$(1)/$(TOP).gds $(V)/$(1)/$(TOP).lef $(V)/$(1)/$(TOP).v \
    $(foreach corner,$(VIEW_CORNERS),$(V)/$(1)/$(TOP)_$(corner).lib $(V)/$(1)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(V)/$(1)/$(TOP)_$(mode).sdc) $(V)/$(1)/spare_map.txt \
    $(V)/$(1)/check_lef.ok $(VIEW_CORNERS:%=$(V)/$(1)/check_%.ok)
endef

ifdef FLOW_VARIANT
$(eval $(call views,$(FLOW_VARIANT),$(LEVEL),$(B)/final.odb,$(B)/final.gds))
else
$(eval $(call views,a0,A0,$(B)/final.odb,$(B)/final.gds))
$(eval $(call views,b1,B1,$(B1)/final.odb,$(B1)/final.gds))
$(eval $(call views,b2,B2,$(B2)/final.odb,$(B2)/final.gds))
endif

.PHONY: model-sdc views-a0-lef views-b2
model-sdc: $(MODEL_SDC)
views-a0-lef: $(V)/a0/$(TOP).lef

# B1's base layers against A0's, as the XOR reported them
$(V)/b1/base_layer_xor.txt: $(B1)/xor.txt | $(V)/b1
	grep -q '^PASS' $< || { tail -3 $<; exit 1; }
	cp $< $@

views-b1: $(V)/b1/base_layer_xor.txt

$(V)/b2/base_layer_xor.txt: $(B2)/xor.txt | $(V)/b2
	grep -q '^PASS' $< || { tail -3 $<; exit 1; }
	cp $< $@

views-b2: $(V)/b2/base_layer_xor.txt $(V)/compare_lef_b2.ok

# B1's pins and outline against A0's. Obstructions may differ, because B1 reroutes.
$(V)/compare_lef.ok: $(V)/a0/$(TOP).lef $(V)/b1/$(TOP).lef scripts/compare_lef.py
	python3 scripts/compare_lef.py $(V)/a0/$(TOP).lef $(V)/b1/$(TOP).lef > $(V)/compare_lef.log 2>&1 || true
	grep '^PASS' $(V)/compare_lef.log || { cat $(V)/compare_lef.log; exit 1; }
	touch $@

# B2's pins and outline against A0's
$(V)/compare_lef_b2.ok: $(V)/a0/$(TOP).lef $(V)/b2/$(TOP).lef scripts/compare_lef.py
	python3 scripts/compare_lef.py $(V)/a0/$(TOP).lef $(V)/b2/$(TOP).lef > $(V)/compare_lef_b2.log 2>&1 || true
	grep '^PASS' $(V)/compare_lef_b2.log || { cat $(V)/compare_lef_b2.log; exit 1; }
	touch $@


# Each faulty copy of B1's LEF must fail the comparison with A0's
LEF_FAULTS := pin-moved pin-removed size-changed
views-lef-selftest: $(V)/compare_lef.ok
	mkdir -p $(V)/lef_selftest
	for fault in $(LEF_FAULTS); do \
	  python3 scripts/lef_fault.py $(V)/b1/$(TOP).lef $$fault $(V)/lef_selftest/$$fault.lef || exit 1; \
	  if python3 scripts/compare_lef.py $(V)/a0/$(TOP).lef $(V)/lef_selftest/$$fault.lef \
	       > $(V)/lef_selftest/$$fault.log 2>&1; then \
	    echo "views-lef-selftest: the comparison passed $$fault"; cat $(V)/lef_selftest/$$fault.log; exit 1; \
	  fi; \
	  grep '^FAIL' $(V)/lef_selftest/$$fault.log \
	    || { echo "views-lef-selftest: no verdict on $$fault"; cat $(V)/lef_selftest/$$fault.log; exit 1; }; \
	done
	@echo "views-lef-selftest: every fault seen ($(LEF_FAULTS))"

ifdef FLOW_VARIANT
views: views-$(FLOW_VARIANT)
else
views: views-a0 views-b1 $(V)/compare_lef.ok views-lef-selftest
endif

# Short copies of both spare maps in doc/, which are committed
ifdef FLOW_VARIANT
spare-map: $(V)/$(FLOW_VARIANT)/spare_map.txt
	cp $(V)/$(FLOW_VARIANT)/spare_map.rst doc/spare_map_$(FLOW_VARIANT).rst
else
spare-map: $(V)/a0/spare_map.txt $(V)/b1/spare_map.txt $(V)/b2/spare_map.txt
	cp $(V)/a0/spare_map.rst doc/spare_map_a0.rst
	cp $(V)/b1/spare_map.rst doc/spare_map.rst
	cp $(V)/b2/spare_map.rst doc/spare_map_b2.rst
endif
