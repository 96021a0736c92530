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

.PHONY: all synth floorplan pdn place bumps bench sim equiv early check ci signoff signoff-base clean FORCE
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
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan.tcl flow/settings/scan.tcl flow/spares.tcl flow/settings/spares.tcl flow/domains.tcl flow/settings/place.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)

place: $(BUILD)/place/place.odb

# CHECKS ON THE PLACED DESIGN
equiv: $(BUILD)/place/place.odb
	$(EQUIV) $(BUILD)/place/$(TOP).v $(BUILD)/equiv $(RTL)

EARLY_JOBS ?= 5

early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml -j $(EARLY_JOBS) --early $(BUILD)/place/place.def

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
# under one at -O0, and the twelve runs then take about 30 s in all.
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
# sources and the bench share nothing with the flow, so they start with it. Early sign-off is
# the longest part and starts as soon as placement is done. Equivalence and the floorplan
# check also wait for sign-off's checks of the sources, so that at most eight threads run at
# once (the flow and equivalence take four each, sign-off's checks of the sources three, the
# bench one and early sign-off five). The ECO's checks of its patched sources follow those of
# the frozen design, with three threads.
CI_DIR := build/ci
CI_SIGNOFF_JOBS ?= 3
CI_BENCH_JOBS ?= 1
CI_PARTS := sources bench place early equiv check eco
SOURCE_CHECKS := lock,design,bench,coverage,mutants
ECO_SOURCE_CHECKS := lock,design,bench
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

ci-equiv: ci-place ci-sources
	$(call ci_part,equiv,$(placed) && $(after_place) equiv)

ci-check: ci-place ci-sources
	$(call ci_part,check,$(placed) && $(after_place) check)

# The tones-lost ECO's patch on a copy of the tree, and sign-off's checks of its sources and
# bench, after the frozen design's own checks of its sources.
ci-eco: ci-sources
	$(call ci_part,eco,$(MAKE) --no-print-directory eco1-tree && signoff run signoff/$(TOP)_eco1.toml -j $(CI_SIGNOFF_JOBS) --only $(ECO_SOURCE_CHECKS) --out build/signoff-ci-eco1)

# SIGN-OFF
# The release: the frozen design's flow to GDS, the tones-lost ECO on it, the project's own
# checks on the ECO's views, every check of the sign-off command on its configuration, then
# the hand-off folder from the ECO's views, whose IR maps come from that run.
# SIGNOFF_FLAGS takes --record after a change that moves the main figures, or --release.
# Six jobs keep the run within the machine's memory at this size.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff: finish eco1
	$(MAKE) checks LAYOUT=$(ECO_LAYOUT) SPARES_USED=$(ECO_SPARES)
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) handoff LAYOUT=$(ECO_LAYOUT) IR_DIR=build/signoff/$(TOP)_eco1/ir IR_DEF=$(ECO_LAYOUT)/$(TOP).def

# The frozen design alone: its own checks and sign-off run, as made once for its record.
signoff-base: finish
	$(MAKE) checks
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk
include flow/pictures.mk
include eco/eco.mk
