# Tool commands of the make flow

THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# Placement and routing
PNR := laypnr
pnr_run = $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Clock tree, routing and the routed repair, with more threads and the router's hooks
ROUTE_THREADS := 8
FLOW_HOOKS := tools/hooks
route_run = FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -threads $(ROUTE_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Equivalence, also as the target eqcheck
EQCHECK := eqcheck
EQCHECK_WALL := 600
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
equivalence_run = EQCHECK_WALL=$(EQCHECK_WALL) sh $(EQUIVALENCE_SCRIPT) $(1) $(2)

.PHONY: eqcheck
eqcheck: equivalence

# Simulation
SIM := poppy

# Testbench runs in the simulator: $(call bench_run,FILE_LIST,TOP,LOG,PLUSARGS)
bench_run = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 $(4) > $(3) 2>&1

# Lint of an RTL file list in the simulator's front end, every warning shown and none
# fatal: $(call lint_run,FILE_LIST,TOP,LOG)
lint_run = $(SIM) verilate --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module $(2) -f $(1) > $(3) 2>&1

# Gate-level runs with the kit's cell models, four-state and without their timing
# checks; the SRAM model's functional view: $(call gate_sim_run,FILE_LIST,TOP,LOG,PLUSARGS)
GATE_SIM_WALL := 180
gate_sim_run = timeout $(GATE_SIM_WALL) $(SIM) sim -nospecify +define+FUNCTIONAL --threads $(THREADS) \
               -f $(1) --top $(2) $(4) > $(3) 2>&1

# Routed picture, with the open tool because the router draws none
IMAGE := openroad
image_run = QT_QPA_PLATFORM=offscreen $(IMAGE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# GDS merge from DEF, with the open tool
STREAM := klayout

# Sign-off
SIGNOFF := signoff

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(EQCHECK) --version; $(SIM) --version; $(IMAGE) -version; $(STREAM) -v; yosys -V; \
                python3 -c 'import klayout; print("KLayout Python module", klayout.__version__)'; convert -version | head -1
