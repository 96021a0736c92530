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
SDC := constraints/func_1200.sdc constraints/common.sdc

.PHONY: all synth floorplan pdn place bumps bench sim equiv early early-1200 check ci signoff clean FORCE
all: place

# 1.2 GHZ GRADE
# The grade's sign-off takes design.json with the faster core clock, so that its bench runs,
# and gives the activity for power, at that clock.
GRADE_DESIGN := $(BUILD)/design_1200.json
GRADE_PERIOD := 0.833

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py design.json $(GRADE_PERIOD) $@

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
	$(SYNTH) $(BUILD)/synth constraints/func_1200.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)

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
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan.tcl flow/settings/scan.tcl flow/spares.tcl flow/settings/spares.tcl flow/domains.tcl flow/settings/place.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)

place: $(BUILD)/place/place.odb

# CHECKS ON THE PLACED DESIGN
equiv: $(BUILD)/place/place.odb
	$(EQUIV) $(BUILD)/place/$(TOP).v $(BUILD)/equiv $(RTL)

EARLY_JOBS ?= 4

early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml -j $(EARLY_JOBS) --early $(BUILD)/place/place.def --out build/signoff-early

early-1200: $(BUILD)/place/place.odb $(GRADE_DESIGN)
	signoff run signoff/$(TOP)_1200.toml -j $(EARLY_JOBS) --early $(BUILD)/place/place.def --out build/signoff-early-1200

check: $(BUILD)/place/place.odb
	DEF=$(BUILD)/place/place.def openroad -exit -no_init scripts/check_floorplan.tcl
	DEF=$(BUILD)/place/place.def openroad -exit -no_init scripts/check_spares.tcl

# SUPPLY FEED POINTS
# The bump map's feed points on the grid, for the drop analysis of sign-off.
bumps: $(BUILD)/pdn/pdn.odb
	python3 scripts/bump_sources.py $(BUILD)/pdn/pdn.def signoff/bumps.toml

# BENCH
# Verilator with the defines of sign-off's bench and the kit's cell models for the cells in
# the RTL. The checker of the isolation crossings is bound inside the design, which sign-off's
# bench may not do, so it is built here alone and is active in every run.
# The bench is compiled without optimization. Its main initial block becomes a single
# coroutine of about 78,000 lines of C++, which takes five minutes to compile at -O1 and
# under one at -O0, and the twelve runs then take about 20 s in all.
BENCH_JOBS ?= 2
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	--build-jobs $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
CHECKERS := tb/iso_crossing_check.sv

$(BUILD)/bench/V$(BENCH_TOP): $(RTL) $(BENCH_FILES) $(CHECKERS)
	@mkdir -p $(BUILD)/bench
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BUILD)/bench $(CELL_MODELS) $(RTL) $(BENCH_FILES) $(CHECKERS) > $(BUILD)/bench/build.log 2>&1 || (tail -20 $(BUILD)/bench/build.log; exit 1)

# Each run takes its whole entry of design.json and is named after its test, so that
# make -j runs them side by side.
comma := ,
bench_name = $(patsubst +test=%,%,$(firstword $(subst $(comma), ,$(1))))
bench_args = $(subst $(comma), ,$(filter +test=$(1) +test=$(1)$(comma)%,$(RUNS)))

bench: $(foreach run,$(RUNS),bench-$(call bench_name,$(run)))

bench-%: $(BUILD)/bench/V$(BENCH_TOP)
	@$(BUILD)/bench/V$(BENCH_TOP) $(call bench_args,$*) +period_ns=0.889 > $(BUILD)/bench/$*.log 2>&1; \
	echo "$*: $$(grep -E '^(BENCH|FIGURE)' $(BUILD)/bench/$*.log | tr '\n' ' ')"; \
	grep -q '^BENCH PASS' $(BUILD)/bench/$*.log && ! grep -q -E '%Error|Assertion failed' $(BUILD)/bench/$*.log

# Four-state simulation of one run; TEST picks it.
sim:
	$(SIM) -DFUNCTIONAL $(CELL_MODELS) $(RTL) $(BENCH_FILES) $(CHECKERS) +test=$(TEST) +period_ns=0.889

# CONTINUOUS INTEGRATION
# The parts run side by side, each with its output in build/ci/PART.log, and make ci fails
# when any of them fails, after printing the end of that part's log. Sign-off's checks of the
# sources and the bench share nothing with the flow, so they start with it: the 1.125 GHz
# grade's with coverage and mutants, the 1.2 GHz grade's with its bench at that clock. Early
# sign-off of each grade is the longest part; both start as soon as placement is done and run
# side by side. Equivalence and the floorplan check also wait for sign-off's checks of the
# sources.
CI_DIR := build/ci
CI_SIGNOFF_JOBS ?= 3
CI_BENCH_JOBS ?= 1
CI_PARTS := sources sources-1200 bench place early early-1200 equiv check
SOURCE_CHECKS := lock,design,bench,coverage,mutants
GRADE_SOURCE_CHECKS := lock,design,bench
.PHONY: $(addprefix ci-,$(CI_PARTS))

# Runs one part with its output in its own log, and notes the result and the seconds taken.
define ci_part
	@start=$$(date +%s); \
	if { $(2); } > $(CI_DIR)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$(1).result; \
	echo "CI $(1): $$result in $$seconds s"
endef

# The parts after placement read the placed design and must not rebuild it, so their own
# make takes it as it is; without a placed design they fail at once.
placed = { grep -q '^passed' $(CI_DIR)/place.result || { echo "placement failed, so this part did not run"; false; }; }
after_place = $(MAKE) --no-print-directory -o $(BUILD)/place/place.odb

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS))
	@failed=0; \
	for part in $(CI_PARTS); do \
		if ! grep -q '^passed' $(CI_DIR)/$$part.result 2> /dev/null; then \
			failed=1; \
			echo; echo "CI $$part failed, end of $(CI_DIR)/$$part.log:"; \
			tail -40 $(CI_DIR)/$$part.log; \
		fi; \
	done; \
	exit $$failed

ci-sources:
	$(call ci_part,sources,signoff run signoff/$(TOP).toml -j $(CI_SIGNOFF_JOBS) --only $(SOURCE_CHECKS) --out build/signoff-ci)

ci-bench:
	$(call ci_part,bench,$(MAKE) --no-print-directory -k -j $(CI_BENCH_JOBS) bench BENCH_JOBS=$(CI_BENCH_JOBS))

ci-place:
	$(call ci_part,place,$(MAKE) --no-print-directory place)

ci-early: ci-place
	$(call ci_part,early,$(placed) && $(after_place) early)

ci-sources-1200:
	$(call ci_part,sources-1200,$(MAKE) --no-print-directory $(GRADE_DESIGN) && signoff run signoff/$(TOP)_1200.toml -j $(CI_SIGNOFF_JOBS) --only $(GRADE_SOURCE_CHECKS) --out build/signoff-ci-1200)

ci-early-1200: ci-place
	$(call ci_part,early-1200,$(placed) && $(after_place) early-1200)

ci-equiv: ci-place ci-sources
	$(call ci_part,equiv,$(placed) && $(after_place) equiv)

ci-check: ci-place ci-sources
	$(call ci_part,check,$(placed) && $(after_place) check)

# SIGN-OFF
# The release: the flow to GDS, the project's own checks on the final views, every check of
# the sign-off command at each grade on the same layout files, then the hand-off folder, whose
# IR maps come from the 1.2 GHz grade's run. One sign-off run at a time keeps the machine's
# memory.
# SIGNOFF_FLAGS takes --record after a change that moves the main figures, or --release.
# Six jobs keep the run within the machine's memory at this size.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff: finish $(GRADE_DESIGN)
	$(MAKE) checks
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) handoff IR_DIR=build/signoff/$(TOP)_1200/ir

clean:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk
include flow/pictures.mk
