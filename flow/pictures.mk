ifndef FINAL
$(error flow/pictures.mk must be included after flow/backend.mk, which sets FINAL)
endif

.PHONY: image picture ir-maps ir-pictures

PICTURE_LEFS := $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
PICTURE_SCRIPTS := flow/picture.py flow/drawing.py

# LAYOUT PICTURE
# Cells coloured by unit, macros, the always-on fence and the detector port box; wiring and the
# supply grid are left out. PICTURE_DEF names another layout, such as a copy of the final one.
PICTURE_DEF ?= $(FINAL)/$(TOP).def
picture = klayout -zz -r flow/picture.py -rd def_file=$(1) -rd output=$(2) -rd width=$(3) -rd lefs="$(PICTURE_LEFS)"

$(FINAL)/layout.png: $(FINAL)/$(TOP).def $(PICTURE_SCRIPTS)
	$(call picture,$<,$@,1600) > $(FINAL)/image.log 2>&1 || (tail -20 $(FINAL)/image.log; exit 1)

# The README's picture, small.
doc/layout.png: $(PICTURE_DEF) $(PICTURE_SCRIPTS)
	$(call picture,$<,$@,640) > $(dir $<)picture.log 2>&1 || (tail -20 $(dir $<)picture.log; exit 1)

image: $(FINAL)/layout.png
picture: doc/layout.png

# IR MAPS
# Static drop of each rail from the voltage files of a sign-off run, over the layout that the
# run read, with its bumps and the worst ten points of each rail in a table. IR_DIR defaults to
# the whole sign-off run's folder. IR_DEF and IR_BUMPS must be the layout and feed points of
# that run, and IR_RUN names it in the pictures.
IR_DIR ?= build/signoff/$(TOP)/ir
IR_DEF ?= $(FINAL)/$(TOP).def
IR_BUMPS ?= signoff/bumps.toml
IR_RUN ?=
IR_RAILS := VDD_SW VDD_AON VSS
IR_GROUND := VSS

# The typical corner's supply, at which sign-off runs the drop analysis.
IR_VOLTS := 0.7
IR_MAPS := $(BUILD)/handoff/ir
ir_maps = klayout -zz -r scripts/ir_maps.py -rd ir_dir=$(IR_DIR) -rd def_file=$(IR_DEF) \
	-rd bumps=$(IR_BUMPS) -rd run="$(IR_RUN)" -rd rails="$(IR_RAILS)" -rd ground=$(IR_GROUND) \
	-rd volts=$(IR_VOLTS) -rd limits=signoff/$(TOP).limits.toml -rd lefs="$(PICTURE_LEFS)" \
	-rd output=$(1) -rd width=$(2) -rd tables=$(3)

ir-maps:
	$(call ir_maps,$(IR_MAPS),1200,yes)

# Small copies of the maps for the documents, without the tables.
ir-pictures:
	$(call ir_maps,doc,640,no)

HANDOFF_EXTRA += ir-maps
