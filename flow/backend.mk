CTS_SETTINGS := flow/settings/cts.tcl
ROUTE_SETTINGS := flow/settings/route.tcl
FINISH_SETTINGS := flow/settings/finish.tcl
FINAL := $(BUILD)/final
VIEW_CORNERS := slow typical fast
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish views gds image picture checks check-slvt check-utilization check-clocks gate-scan gate-reset gate-iso gate-mbist

# CLOCK TREE
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.odb flow/cts.tcl flow/domains.tcl $(CTS_SETTINGS) $(SETTINGS) $(SDC) FORCE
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

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/route.odb flow/eco.tcl flow/domains.tcl $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(SETTINGS) $(SDC) $(wildcard $(PARASITICS)/*.spef) FORCE
	$(stamp)

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	BUILD=$(BUILD) PARASITICS=$(PARASITICS) $(PNR) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/eco/eco.log; exit 1)

eco: $(BUILD)/eco/eco.odb

# HAND-OFF VIEWS
$(FINAL)/inputs.sha256: $(BUILD)/eco/eco.odb flow/finish.tcl $(FINISH_SETTINGS) $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(FINAL)/$(TOP).def: $(FINAL)/inputs.sha256
	BUILD=$(BUILD) $(PNR) flow/finish.tcl > $(FINAL)/finish.log 2>&1 || (tail -20 $(FINAL)/finish.log; exit 1)

# One Liberty view a corner, each from a session of its own.
$(FINAL)/$(TOP)_%.lib: $(FINAL)/$(TOP).def
	BUILD=$(BUILD) VIEW_CORNER=$* $(PNR) flow/finish.tcl > $(FINAL)/view_$*.log 2>&1 || (tail -20 $(FINAL)/view_$*.log; exit 1)

# GDS
# Macros without a drawing in the kit stay empty cells in the stream.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty="fakeram* fakeregfile*" \
		-rd output=$@ > $(FINAL)/gds.log 2>&1 || (tail -20 $(FINAL)/gds.log; exit 1)

$(FINAL)/layout.png: $(FINAL)/$(TOP).def flow/image.tcl $(FINISH_SETTINGS)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_init flow/image.tcl > $(FINAL)/image.log 2>&1 || (tail -20 $(FINAL)/image.log; exit 1)

# The README's picture, small, from the final layout.
doc/layout.png: $(FINAL)/$(TOP).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=640 openroad -exit -no_init flow/image.tcl > $(FINAL)/picture.log 2>&1 || (tail -20 $(FINAL)/picture.log; exit 1)

picture: doc/layout.png

views: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(corner).lib)
gds: $(FINAL)/$(TOP).gds
image: $(FINAL)/layout.png
finish: $(FINAL)/$(TOP).def views gds image

# OWN CHECKS
# Layout checks read CHECK_DEF, with the parasitics of the SPEF of the same name where there
# is one; netlist simulations run on NETLIST. Both are the final views unless others are
# named, such as the synthesized netlist.
CHECK_DEF ?= $(FINAL)/$(TOP).def
CHECK_SPEF ?= $(basename $(CHECK_DEF)).spef
NETLIST ?= $(FINAL)/$(TOP).v
GATE := $(BUILD)/gate

check-slvt:
	DEF=$(CHECK_DEF) NETLIST=$(NETLIST) openroad -exit -no_init scripts/check_slvt.tcl

check-utilization:
	DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_utilization.tcl

# The layout's flat names hold the hierarchy divider, which the open timer's SPEF reader
# splits, so the clock check runs in the router's own timer.
check-clocks:
	DEF=$(CHECK_DEF) SPEF=$(wildcard $(CHECK_SPEF)) $(PNR) scripts/check_clocks.tcl

# Cell models: the kit's, whose only flavour is RVT, are copied at run time under the LVT and
# SLVT names, without the primitives that the first copy already holds.
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v) $(PLATFORM)/verilog/stdcell/empty.v
MACRO_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv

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

checks: check-slvt check-utilization check-clocks gate-scan gate-reset gate-iso gate-mbist
