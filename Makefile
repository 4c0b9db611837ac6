# Guyandotte-DMR build

include tools/tools.mk
include model/model.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
DESIGN ?= design.json
BUILD ?= build/flow
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN) 2>/dev/null)
SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
$(if $(TOP),,$(error $(DESIGN) names no top module))
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export BUILD THREADS TOP

.PHONY: all synth floorplan pdn place cts route eco gds check-floorplan check-rules picture FORCE
all: place

# Record a stage's inputs by content
# A stage runs again when the checksum of its inputs changes, whatever their dates.
define record_inputs
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) | sed 's/ .*//' | md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# SRAM views for the flow
# The Liberty copy drops the 0.04 ns transition limit that no cell meets; the SDC sets the limit instead.
# The LEF copy gives each input pin a gate area, which the kit's abstract lacks, so that antenna repair sees the pins.
$(BUILD)/views/inputs.md5: $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(SRAM).lef Makefile FORCE
	$(record_inputs)
$(BUILD)/views/$(SRAM).lib: $(BUILD)/views/inputs.md5
	sed '/max_transition *: *0.04 *;/d' $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib > $@
$(BUILD)/views/$(SRAM).lef: $(BUILD)/views/inputs.md5
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/ && pin {print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} {print}' $(SRAM_VIEWS)/lef/$(SRAM).lef > $@

# Synthesis
$(BUILD)/synth/inputs.md5: tools/synth.tcl tools/tools.mk constraints/func.sdc $(DESIGN) $(SOURCES) $(BUILD)/views/$(SRAM).lib $(BUILD)/views/$(SRAM).lef FORCE
	$(record_inputs)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.md5
	$(SYNTHESIZE) $(DESIGN) $(BUILD)/synth $(THREADS) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|synthesis:' $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/$(TOP).v

# Floorplan
$(BUILD)/floorplan/inputs.md5: flow/floorplan.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/synth/$(TOP).v $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM).lib FORCE
	$(record_inputs)
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.md5
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan/floorplan.log; exit 1)
floorplan: $(BUILD)/floorplan/floorplan.odb

# Power grid
$(BUILD)/pdn/inputs.md5: flow/pdn.tcl flow/settings.tcl $(BUILD)/floorplan/floorplan.odb FORCE
	$(record_inputs)
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.md5
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || (tail -30 $(BUILD)/pdn/pdn.log; exit 1)
pdn: $(BUILD)/pdn/pdn.odb

# Placement
$(BUILD)/place/inputs.md5: flow/place.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/pdn/pdn.odb FORCE
	$(record_inputs)
$(BUILD)/place/place.odb: $(BUILD)/place/inputs.md5
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -30 $(BUILD)/place/place.log; exit 1)
place: $(BUILD)/place/place.odb

# Clock tree (draft)
$(BUILD)/cts/inputs.md5: flow/cts.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/place/place.odb FORCE
	$(record_inputs)
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.md5
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -30 $(BUILD)/cts/cts.log; exit 1)
cts: $(BUILD)/cts/cts.odb

# Routing (draft)
$(BUILD)/route/inputs.md5: flow/route.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/cts/cts.odb FORCE
	$(record_inputs)
$(BUILD)/route/route.odb: $(BUILD)/route/inputs.md5
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -30 $(BUILD)/route/route.log; exit 1)
	CHECK_DEF=$(BUILD)/route/route.def $(LAYOUT) flow/check_rules.tcl | tee $(BUILD)/route/rules.log | grep check_rules
route: $(BUILD)/route/route.odb

# Timing ECO (draft)
# ECO_SPEF_FOLDER names the sign-off's parasitics, and ECO_EDITS an optional script of edits.
$(BUILD)/eco/inputs.md5: flow/eco.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/route/route.odb FORCE
	$(record_inputs)
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.md5
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -30 $(BUILD)/eco/eco.log; exit 1)
eco: $(BUILD)/eco/eco.odb

# GDS stream (draft)
FINAL_STAGE ?= route
$(BUILD)/gds/inputs.md5: flow/stream.py $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb FORCE
	$(record_inputs)
$(BUILD)/gds/$(TOP).gds: $(BUILD)/gds/inputs.md5
	klayout -zz -rd stage_def=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def -rd stage_gds=$@ -r flow/stream.py > $(BUILD)/gds/stream.log 2>&1 || (tail -20 $(BUILD)/gds/stream.log; exit 1)
gds: $(BUILD)/gds/$(TOP).gds

# Checks of the placed design
check-floorplan: $(BUILD)/place/place.odb
	FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(BUILD)/place/place.def $(LAYOUT) flow/check_floorplan.tcl | grep check_floorplan
check-rules: $(BUILD)/place/place.odb
	CHECK_DEF=$(BUILD)/place/place.def $(LAYOUT) flow/check_rules.tcl | grep check_rules

# Layout picture
STAGE ?= place
picture: $(BUILD)/$(STAGE)/$(STAGE).odb
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl | grep picture:

FORCE:
