# TONES-LOST ECO
# Release 1.2's change to the frozen design. The patch goes onto a copy of the tree in the
# build folder, whose RTL is synthesized for the equivalence checks only. The layout changes by
# a script on the frozen database that rewires spare cells (specification, Tones-lost ECO).
ECO_DIR := $(BUILD)/eco1
ECO_TREE := $(ECO_DIR)/tree
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCH := eco/tones_lost.patch
ECO_SCRIPT := eco/tones_lost.tcl
ECO_SCRIPTS := $(ECO_SCRIPT) eco/splice_nets.py eco/tones_lost_finish.tcl
ECO_RTL := $(addprefix $(ECO_TREE)/,$(RTL))

# Spare cells that the ECO puts to use, from its plan
ECO_SPARES := 12

.PHONY: eco1 eco1-tree eco1-synth eco1-equiv eco1-bench eco1-picture

# PATCHED TREE
$(ECO_DIR)/tree.sha256: $(ECO_PATCH) $(RTL) $(BENCH_FILES) design.json scripts/patched_design.py FORCE
	$(stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/tree.sha256
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb design.json $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/patched_design.py $(ECO_TREE) > $@

eco1-tree: $(ECO_DIR)/design.json

# SYNTHESIS OF THE PATCHED RTL
$(ECO_DIR)/synth/inputs.sha256: $(ECO_DIR)/design.json tools/synth.tcl $(SETTINGS) $(SDC) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RTL) tools/synth.tcl $(SETTINGS) $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha256
	$(SYNTH) $(ECO_DIR)/synth constraints/func.sdc $(ECO_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)

eco1-synth: $(ECO_DIR)/synth/$(TOP).v

# LAYOUT
# The rewiring and the routing of the changed nets alone, their wiring spliced into the
# patched layout, then the final views from that.
$(ECO_LAYOUT)/inputs.sha256: $(FINAL)/$(TOP).odb $(ECO_SCRIPTS) flow/domains.tcl $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(ECO_LAYOUT)/$(TOP).def: $(ECO_LAYOUT)/inputs.sha256
	BUILD=$(BUILD) ECO_LAYOUT=$(ECO_LAYOUT) $(PNR) $(ECO_SCRIPT) > $(ECO_LAYOUT)/eco.log 2>&1 || (tail -30 $(ECO_LAYOUT)/eco.log; exit 1)
	python3 eco/splice_nets.py $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/spliced.def
	BUILD=$(BUILD) ECO_LAYOUT=$(ECO_LAYOUT) $(PNR) eco/tones_lost_finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || (tail -30 $(ECO_LAYOUT)/finish.log; exit 1)

$(ECO_LAYOUT)/$(TOP).odb $(ECO_LAYOUT)/$(TOP).spef $(ECO_LAYOUT)/$(TOP).v: $(ECO_LAYOUT)/$(TOP).def ;

$(ECO_LAYOUT)/$(TOP).gds: $(ECO_LAYOUT)/$(TOP).def flow/gds_merge.py
	$(call gds_merge,$<,$@) > $(ECO_LAYOUT)/gds.log 2>&1 || (tail -20 $(ECO_LAYOUT)/gds.log; exit 1)

# The ECO's region with the rewired spares and the rerouted nets, for the run records
$(ECO_LAYOUT)/region.png: $(ECO_LAYOUT)/$(TOP).def eco/region.py flow/drawing.py
	klayout -zz -r eco/region.py -rd def_file=$< -rd nets=$(ECO_LAYOUT)/changed_nets.txt \
		-rd lefs="$(PICTURE_LEFS)" -rd output=$@ -rd width=900 > $(ECO_LAYOUT)/region.log 2>&1 || (tail -20 $(ECO_LAYOUT)/region.log; exit 1)

eco1: $(ECO_LAYOUT)/$(TOP).gds $(ECO_DIR)/synth/$(TOP).v
eco1-picture: $(ECO_LAYOUT)/region.png

# OWN CHECKS OF THE ECO
# Equivalence of the ECO's netlist with the patched RTL, and the patched bench on that RTL.
eco1-equiv: $(ECO_LAYOUT)/$(TOP).def $(ECO_DIR)/synth/$(TOP).v
	$(EQUIV) $(ECO_LAYOUT)/$(TOP).v $(ECO_DIR)/equiv $(ECO_RTL)

eco1-bench: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory bench RTL="$(ECO_RTL)" BENCH_FILES="$(addprefix $(ECO_TREE)/,$(BENCH_FILES))" BUILD=$(ECO_DIR)/flow
