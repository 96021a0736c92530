CTS_SETTINGS := flow/settings/cts.tcl
ROUTE_SETTINGS := flow/settings/route.tcl
FINAL := $(BUILD)/final
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish views handoff gds checks check-slvt check-utilization check-clocks check-spares area gate-timing endpoint-slack gate-scan gate-reset gate-iso gate-mbist

# CLOCK TREE
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.odb flow/cts.tcl flow/domains.tcl flow/scan.tcl flow/settings/scan.tcl $(CTS_SETTINGS) $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -20 $(BUILD)/cts/cts.log; exit 1)

cts: $(BUILD)/cts/cts.odb

# ROUTING
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/cts.odb flow/route.tcl flow/domains.tcl $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -20 $(BUILD)/route/route.log; exit 1)

route: $(BUILD)/route/route.odb

# ECO
# Repairs what the routed layout still misses, on sign-off's parasitics when PARASITICS
# names their folder; with nothing failing it keeps the routed database.
PARASITICS ?=

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/route.odb flow/eco.tcl flow/settings/eco.tcl flow/domains.tcl $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(SETTINGS) $(SDC) $(ECO_TOOL_SETTINGS) $(wildcard $(PARASITICS)/*.spef) FORCE
	$(stamp)

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	BUILD=$(BUILD) PARASITICS=$(PARASITICS) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) $(PNR) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/eco/eco.log; exit 1)

eco: $(BUILD)/eco/eco.odb

# FINAL VIEWS
$(FINAL)/inputs.sha256: $(BUILD)/eco/eco.odb flow/finish.tcl $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(FINAL)/$(TOP).def: $(FINAL)/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/finish.tcl > $(FINAL)/finish.log 2>&1 || (tail -20 $(FINAL)/finish.log; exit 1)

$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef $(FINAL)/$(TOP).v: $(FINAL)/$(TOP).def ;

# GDS
# Macros without a drawing in the kit stay empty cells in the stream.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds_merge = klayout -zz -r flow/gds_merge.py -rd def_file=$(1) -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty="fakeram* fakeregfile*" -rd output=$(2)

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/gds_merge.py
	$(call gds_merge,$<,$@) > $(FINAL)/gds.log 2>&1 || (tail -20 $(FINAL)/gds.log; exit 1)

gds: $(FINAL)/$(TOP).gds
finish: $(FINAL)/$(TOP).def gds image

# OWN CHECKS
# LAYOUT names the folder of the views that the checks and the hand-off read: the final
# stage's, or an ECO's. Layout checks read CHECK_DEF, with the parasitics of the SPEF of the
# same name where there is one; netlist simulations run on NETLIST. Both are LAYOUT's views
# unless others are named, such as the synthesized netlist.
LAYOUT ?= $(FINAL)
CHECK_DEF ?= $(LAYOUT)/$(TOP).def
CHECK_SPEF ?= $(basename $(CHECK_DEF)).spef
NETLIST ?= $(LAYOUT)/$(TOP).v
GATE := $(BUILD)/gate

# Spare cells: counts by kind and domain, reach, ties and supplies. SPARES_USED is the number
# that an ECO has put to use.
SPARES_USED ?= 0

check-spares:
	DEF=$(CHECK_DEF) SPARES_USED=$(SPARES_USED) openroad -exit -no_init scripts/check_spares.tcl

check-slvt:
	DEF=$(CHECK_DEF) NETLIST=$(NETLIST) openroad -exit -no_init scripts/check_slvt.tcl

# Slack of the clock gates' enables and of det_ready into the detector skid, in the router's
# timing of the final layout, for the run records.
gate-timing:
	BUILD=$(BUILD) $(PNR) scripts/report_gate_timing.tcl

# Endpoints within WINDOW ps of failing, setup and hold, grouped by unit and register, on a
# layout's database and parasitics with one grade's constraints, for the run records.
ENDPOINT_DB ?= $(FINAL)/$(TOP).odb
ENDPOINT_SPEF ?= $(FINAL)/$(TOP).spef
ENDPOINT_SDC ?= constraints/func_1200.sdc
ENDPOINT_DIR ?= $(BUILD)/endpoints
WINDOW ?= 0

endpoint-slack:
	@mkdir -p $(ENDPOINT_DIR)
	ODB=$(ENDPOINT_DB) SPEF=$(ENDPOINT_SPEF) SDC=$(ENDPOINT_SDC) WINDOW=$(WINDOW) OUT=$(ENDPOINT_DIR) BUILD=$(BUILD) $(PNR) scripts/report_endpoints.tcl > $(ENDPOINT_DIR)/endpoints.log 2>&1 || (tail -20 $(ENDPOINT_DIR)/endpoints.log; exit 1)
	grep -E '^(worst|tns)' $(ENDPOINT_DIR)/endpoints.log
	python3 scripts/group_endpoints.py $(ENDPOINT_DIR)/setup.txt 8
	python3 scripts/group_endpoints.py $(ENDPOINT_DIR)/hold.txt 4

check-utilization:
	DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_utilization.tcl

# The layout's flat names hold the hierarchy divider, which the open timer's SPEF reader
# splits, so the clock check runs in the router's own timer.
check-clocks:
	DEF=$(CHECK_DEF) SPEF=$(wildcard $(CHECK_SPEF)) $(PNR) scripts/check_clocks.tcl

# Standard-cell area by origin; AREA_DB names another stage's database.
AREA_DB ?= $(LAYOUT)/$(TOP).odb
AREA := $(BUILD)/area

area: $(BUILD)/floorplan/floorplan.odb
	@mkdir -p $(AREA)
	BASE_DB=$(BUILD)/floorplan/floorplan.odb AREA_BASE_OUT=$(AREA)/floorplan_cells.tsv $(PNR) scripts/area_breakdown.tcl > $(AREA)/area.log 2>&1 || (tail -5 $(AREA)/area.log; exit 1)
	DB=$(AREA_DB) AREA_BASE=$(AREA)/floorplan_cells.tsv AREA_REPORT=$(AREA)/area.txt AREA_REGISTERS=$(AREA)/registers.tsv \
		$(PNR) scripts/area_breakdown.tcl >> $(AREA)/area.log 2>&1 || (tail -5 $(AREA)/area.log; exit 1)
	@cat $(AREA)/area.txt

# Cell models: the kit's, whose only flavour is RVT, are copied at run time under the LVT and
# SLVT names, without the primitives that the first copy already holds.
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v) $(PLATFORM)/verilog/stdcell/empty.v
MACRO_MODELS := rtl/models/sram_fault.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv

$(GATE)/cells.v: $(KIT_MODELS)
	@mkdir -p $(GATE)
	cat $(KIT_MODELS) > $@
	for flavour in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' -e "s/^module \([A-Za-z0-9]*\)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$flavour/" $(KIT_MODELS) >> $@; \
	done

# The forces are written anew whenever another netlist is named or its content changes.
$(GATE)/iso_inputs.sha256: $(NETLIST) scripts/check_iso_nets.py FORCE
	$(stamp)

$(GATE)/iso_nets.svh: $(GATE)/iso_inputs.sha256
	python3 scripts/check_iso_nets.py $(NETLIST) $@ $(GDS_LEFS)

# Netlist simulations start from unknown and run without the cells' timing.
GATE_SIM ?= $(error GATE_SIM, the call of the netlist simulator, is not set)
gate_files = -I tb/gate $(GATE)/cells.v $(MACRO_MODELS) $(NETLIST) tb/gate/$(1).sv

gate-scan: $(GATE)/cells.v
	$(call GATE_SIM,scan_shift_tb,$(call gate_files,scan_shift_tb)) +scan_flops=$$(grep -c '^ *SDF' $(NETLIST))

gate-reset: $(GATE)/cells.v
	$(call GATE_SIM,reset_x_tb,$(call gate_files,reset_x_tb))

gate-iso: $(GATE)/cells.v $(GATE)/iso_nets.svh
	$(call GATE_SIM,iso_tb,-I $(GATE) $(call gate_files,iso_tb))

gate-mbist: $(GATE)/cells.v
	$(call GATE_SIM,mbist_tb,$(call gate_files,mbist_tb))

checks: check-slvt check-utilization check-clocks check-spares gate-scan gate-reset gate-iso gate-mbist

# HAND-OFF
# Every view that chip integration takes, in one folder, from the final database and its
# parasitics: a Liberty view of each mode at each corner held to the router's own timing, the
# port constraints of each mode, both netlists, the abstract, the layout, the parasitics, the
# power intent and a listing with the commit.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_SETTINGS := flow/settings/handoff.tcl
VIEW_MODES := func func_swoff shift
VIEW_CORNERS := slow typical fast

# Targets that add their own files to the folder, such as the IR maps of each rail. Each is
# built before the listing; name it where it is defined (HANDOFF_EXTRA += ir-maps).
HANDOFF_EXTRA ?=

# Each mode's constraints with the shared file inlined and the ports' driving cells left out,
# for the views and their comparison.
$(HANDOFF_WORK)/%.sdc: constraints/%.sdc constraints/common.sdc
	@mkdir -p $(HANDOFF_WORK)
	sed -e '\|^source constraints/common.sdc|{r constraints/common.sdc' -e 'd}' $< | sed -e '/^set_driving_cell/d' > $@
	@if grep -E 'set_driving_cell|^source constraints/' $@; then rm $@; echo "$@: driving cells or a sourced file left"; exit 1; fi

$(HANDOFF_WORK)/mode-%.sha256: $(HANDOFF_WORK)/%.sdc $(LAYOUT)/$(TOP).odb $(LAYOUT)/$(TOP).spef flow/handoff.tcl $(HANDOFF_SETTINGS) $(SETTINGS) FORCE
	$(stamp)

.SECONDARY: $(foreach mode,$(VIEW_MODES) $(addsuffix $(GRADE_SUFFIX),$(VIEW_MODES)),$(HANDOFF_WORK)/$(mode).sdc $(HANDOFF_WORK)/mode-$(mode).sha256)

# One Liberty view a mode and corner, each from a session of its own, then its comparison.
define handoff_view
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_WORK)/mode-$(1).sha256
	@mkdir -p $(HANDOFF)
	BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT) HANDOFF_STEP=view HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/view_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/view_$(1)_$(2).log; exit 1)

$(HANDOFF_WORK)/compare_$(1)_$(2).txt: $(HANDOFF)/$(TOP)_$(1)_$(2).lib scripts/compare_views.tcl
	BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) VIEW=$(HANDOFF)/$(TOP)_$(1)_$(2).lib $(PNR) scripts/compare_views.tcl > $(HANDOFF_WORK)/compare_$(1)_$(2).log 2>&1 || (tail -40 $(HANDOFF_WORK)/compare_$(1)_$(2).log; exit 1)
	sed -n '/^VIEW /,/^COMPARE /p' $(HANDOFF_WORK)/compare_$(1)_$(2).log > $(HANDOFF_WORK)/compare_$(1)_$(2).txt
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
COMPARISONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/compare_$(mode)_$(corner).txt))

$(HANDOFF)/view_comparison.txt: $(COMPARISONS)
	cat $^ > $@

# GRADES
# The views are written with the 1.125 GHz grade's constraints. The 1.2 GHz grade's views of
# each mode and corner are written beside them, outside the folder, and must hold the same
# arcs: a view's arcs come from the layout and its parasitics, and the two grades' constraints
# differ only in the core period and the detector's port budgets, which no arc holds. The
# comparison goes into the folder, so the folder's views serve both grades; a difference
# stops the hand-off.
GRADE_VIEWS := $(HANDOFF_WORK)/grade
GRADE_SUFFIX := _1200

define grade_view
$(GRADE_VIEWS)/$(TOP)_$(1)$(GRADE_SUFFIX)_$(2).lib: $(HANDOFF_WORK)/mode-$(1)$(GRADE_SUFFIX).sha256
	BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT) HANDOFF_STEP=view HANDOFF_MODE=$(1)$(GRADE_SUFFIX) HANDOFF_CORNER=$(2) HANDOFF_VIEW_DIR=$(GRADE_VIEWS) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/view_$(1)$(GRADE_SUFFIX)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/view_$(1)$(GRADE_SUFFIX)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call grade_view,$(mode),$(corner)))))

GRADE_COMPARED := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(GRADE_VIEWS)/$(TOP)_$(mode)$(GRADE_SUFFIX)_$(corner).lib))

# Each pair compared by scripts/compare_grades.py: the same text, the library names aside,
# with numbers at most 1 fs apart, since the timer's arithmetic moves the last digits of the
# clock's minimum period with the period.
$(HANDOFF)/view_grades.txt: $(VIEWS) $(GRADE_COMPARED) scripts/compare_grades.py
	@rm -f $@.new
	@failed=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		python3 scripts/compare_grades.py $(HANDOFF)/$(TOP)_$${mode}_$$corner.lib \
			$(GRADE_VIEWS)/$(TOP)_$${mode}$(GRADE_SUFFIX)_$$corner.lib >> $@.new || failed=1; \
	done; done; \
	cat $@.new; \
	if [ $$failed = 1 ]; then rm $@.new; exit 1; fi
	@mv $@.new $@

# Port constraints of each mode, as the chip applies them around the block.
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_WORK)/mode-%.sha256
	@mkdir -p $(HANDOFF)
	BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT) HANDOFF_STEP=sdc HANDOFF_MODE=$* $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)

# Netlist with each instance's supplies, and the abstract with the grid's M9 pins.
$(HANDOFF_WORK)/physical.sha256: $(LAYOUT)/$(TOP).odb flow/handoff.tcl flow/domains.tcl $(HANDOFF_SETTINGS) $(SETTINGS) FORCE
	$(stamp)

$(HANDOFF)/$(TOP)_supplies.v: $(HANDOFF_WORK)/physical.sha256
	@mkdir -p $(HANDOFF)
	BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT) HANDOFF_STEP=physical $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/physical.log 2>&1 || (tail -20 $(HANDOFF_WORK)/physical.log; exit 1)

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/$(TOP)_supplies.v ;

$(HANDOFF_WORK)/supplies.txt: $(HANDOFF)/$(TOP)_supplies.v scripts/check_supplies.tcl
	tclsh scripts/check_supplies.tcl $< > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# Views that the final stage writes, and the power intent.
HANDOFF_COPIES := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).spef $(TOP).v)

$(HANDOFF_COPIES): $(HANDOFF)/%: $(LAYOUT)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).upf: power/$(TOP).upf
	@mkdir -p $(HANDOFF)
	cp $< $@

# LISTING
# Rewritten on every call, so that it names the commit of the last build and whatever the
# extra targets added.
HANDOFF_FILES := $(VIEWS) $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc $(HANDOFF)/$(TOP)_$(mode)$(GRADE_SUFFIX).sdc) \
	$(HANDOFF)/$(TOP)_supplies.v $(HANDOFF)/$(TOP).lef $(HANDOFF_COPIES) $(HANDOFF)/$(TOP).upf \
	$(HANDOFF)/view_comparison.txt $(HANDOFF)/view_grades.txt

.SECONDEXPANSION:
$(HANDOFF)/contents.txt: $(HANDOFF_FILES) $(HANDOFF_WORK)/supplies.txt $$(HANDOFF_EXTRA) FORCE
	@( echo "commit $$(git rev-parse HEAD)"; \
	  if [ -n "$$(git status --porcelain)" ]; then echo "note: built from a working tree with uncommitted changes:"; git status --porcelain | sed 's/^/    /'; fi; \
	  echo; echo "bytes sha256 file"; \
	  cd $(HANDOFF) && find . -type f ! -name contents.txt -printf '%P\n' | sort | while read file; do \
		echo "$$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $$file"; \
	  done ) > $@
	@cat $@

views: $(VIEWS)
handoff: $(HANDOFF)/contents.txt
