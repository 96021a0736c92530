include tools/tools.mk

TOP := vercelli_sqrd
BUILD ?= build/flow
SEED ?= 1
TEST ?= workload

design = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
RUNS := $(call design,[p.replace(" ", ",") for p in d["bench"]["plusargs"]])

CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

SETTINGS := flow/settings/common.tcl
SDC := constraints/func.sdc constraints/common.sdc

.PHONY: all synth floorplan pdn place bumps bench sim equiv early check ci signoff clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changes: each stamp holds the
# inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: $(RTL) tools/synth.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(SYNTH) $(BUILD)/synth constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)

synth: $(BUILD)/synth/$(TOP).v

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/scan.tcl flow/settings/scan.tcl flow/settings/floorplan.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)

floorplan: $(BUILD)/floorplan/floorplan.odb

# POWER GRID
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/domains.tcl flow/settings/pdn.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn/pdn.log; exit 1)

pdn: $(BUILD)/pdn/pdn.odb

# PLACEMENT
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan.tcl flow/settings/scan.tcl flow/domains.tcl flow/settings/place.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)

place: $(BUILD)/place/place.odb

# CHECKS ON THE PLACED DESIGN
equiv: $(BUILD)/place/place.odb
	$(EQUIV) $(BUILD)/place/$(TOP).v $(BUILD)/equiv $(RTL)

early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/place.def

check: $(BUILD)/place/place.odb
	DEF=$(BUILD)/place/place.def openroad -exit -no_init scripts/check_floorplan.tcl

# SUPPLY FEED POINTS
# The bump map's feed points on the grid, for the drop analysis of sign-off.
bumps: $(BUILD)/pdn/pdn.odb
	python3 scripts/bump_sources.py $(BUILD)/pdn/pdn.def signoff/bumps.toml

# BENCH
# Verilator, as sign-off builds it, with the kit's cell models for the cells in the RTL. The
# checker of the isolation crossings is bound inside the design, which sign-off's bench may
# not do, so it is built here alone and is active in every run.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=
CHECKERS := tb/iso_crossing_check.sv

$(BUILD)/bench/V$(BENCH_TOP): $(RTL) $(BENCH_FILES) $(CHECKERS)
	@mkdir -p $(BUILD)/bench
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BUILD)/bench $(CELL_MODELS) $(RTL) $(BENCH_FILES) $(CHECKERS) > $(BUILD)/bench/build.log 2>&1 || (tail -20 $(BUILD)/bench/build.log; exit 1)

# Each run takes its whole entry of design.json; a run is named after its test.
bench: $(BUILD)/bench/V$(BENCH_TOP)
	@for run in $(RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		test=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
		$(BUILD)/bench/V$(BENCH_TOP) $$args +period_ns=0.889 > $(BUILD)/bench/$$test.log 2>&1; \
		echo "$$test: $$(grep -E '^(BENCH|FIGURE)' $(BUILD)/bench/$$test.log | tr '\n' ' ')"; \
		grep -q '^BENCH PASS' $(BUILD)/bench/$$test.log || exit 1; \
		! grep -q -E '%Error|Assertion failed' $(BUILD)/bench/$$test.log || exit 1; \
	done

# Four-state simulation of one run; TEST picks it.
sim:
	$(SIM) -DFUNCTIONAL $(CELL_MODELS) $(RTL) $(BENCH_FILES) $(CHECKERS) +test=$(TEST) +period_ns=0.889

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) bench
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check

# SIGN-OFF
# The whole flow to GDS, the project's own checks on the final views, every check of the
# sign-off command, then the hand-off folder, whose IR maps come from that run.
# SIGNOFF_FLAGS takes --record after a change that moves the main figures, or --release.
# Six jobs keep the run within the machine's memory at this size.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff: finish
	$(MAKE) checks
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) handoff

clean:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk
include flow/pictures.mk
