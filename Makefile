# Guyandotte-DMR build

# Speed grade
# The flow closes the block at 90 MHz; the same layout is the 75 MHz grade. constraints/func.sdc takes the
# clk period from this variable alone, which the included makefiles read too.
CLK_PERIOD_NS ?= 11.111

include tools/tools.mk
include model/model.mk
include tests/power/power.mk
include tests/moire/moire.mk
include tests/change/change.mk
include tests/commit/commit.mk
include tests/axi/axi.mk
include tests/candidate/candidate.mk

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

export BUILD THREADS TOP CLK_PERIOD_NS

.PHONY: all synth floorplan scan pdn place spares cts route eco gds check-floorplan check-rules picture FORCE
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
	@grep -E '$(SYNTHESIS_SUMMARY)' $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/$(TOP).v

# Floorplan
$(BUILD)/floorplan/inputs.md5: flow/floorplan.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc doc/pins.csv $(BUILD)/synth/$(TOP).v $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM).lib FORCE
	$(record_inputs)
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.md5
	PIN_TABLE=doc/pins.csv $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan/floorplan.log; exit 1)
floorplan: $(BUILD)/floorplan/floorplan.odb

# Scan flip-flops
$(BUILD)/scan/inputs.md5: flow/scan.tcl flow/settings.tcl $(BUILD)/floorplan/floorplan.odb FORCE
	$(record_inputs)
$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.md5
	$(LAYOUT) flow/scan.tcl > $(BUILD)/scan/scan.log 2>&1 || (tail -30 $(BUILD)/scan/scan.log; exit 1)
	@grep 'scan:' $(BUILD)/scan/scan.log
scan: $(BUILD)/scan/scan.odb

# Power grid
$(BUILD)/pdn/inputs.md5: flow/pdn.tcl flow/settings.tcl $(BUILD)/scan/scan.odb FORCE
	$(record_inputs)
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.md5
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || (tail -30 $(BUILD)/pdn/pdn.log; exit 1)
pdn: $(BUILD)/pdn/pdn.odb

# Placement
$(BUILD)/place/inputs.md5: flow/place.tcl flow/scan_chains.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/pdn/pdn.odb FORCE
	$(record_inputs)
$(BUILD)/place/place.odb: $(BUILD)/place/inputs.md5
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -30 $(BUILD)/place/place.log; exit 1)
place: $(BUILD)/place/place.odb

# Spare cells
$(BUILD)/spares/inputs.md5: flow/spares.tcl flow/spare_cells.tcl tools/hooks/spare_ties.tcl flow/rules.tcl flow/settings.tcl $(BUILD)/place/place.odb FORCE
	$(record_inputs)
$(BUILD)/spares/spares.odb: $(BUILD)/spares/inputs.md5
	$(LAYOUT) flow/spares.tcl > $(BUILD)/spares/spares.log 2>&1 || (tail -30 $(BUILD)/spares/spares.log; exit 1)
	@grep -E '^(spares|hook):' $(BUILD)/spares/spares.log
spares: $(BUILD)/spares/spares.odb

# Clock tree
$(BUILD)/cts/inputs.md5: flow/cts.tcl tools/hooks/clock_tree.tcl flow/spare_cells.tcl tools/hooks/spare_ties.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/spares/spares.odb FORCE
	$(record_inputs)
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.md5
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -30 $(BUILD)/cts/cts.log; exit 1)
cts: $(BUILD)/cts/cts.odb

# Routing
# The ECO stage routes the detours at the SRAM pins again, so the rule check of this stage is reported and the
# ECO stage's check decides.
$(BUILD)/route/inputs.md5: flow/route.tcl flow/spare_cells.tcl tools/hooks/spare_ties.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/cts/cts.odb FORCE
	$(record_inputs)
$(BUILD)/route/route.odb: $(BUILD)/route/inputs.md5
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -30 $(BUILD)/route/route.log; exit 1)
	-CHECK_DEF=$(BUILD)/route/route.def $(LAYOUT) flow/check_rules.tcl | tee $(BUILD)/route/rules.log | grep check_rules
route: $(BUILD)/route/route.odb

# Timing and routing ECO
# ECO_SPEF_FOLDER names a sign-off run's parasitics, and ECO_EDITS an optional script of edits.
$(BUILD)/eco/inputs.md5: flow/eco.tcl tools/hooks/trial.tcl flow/spare_cells.tcl tools/hooks/spare_ties.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/route/route.odb FORCE
	$(record_inputs)
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.md5
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	CHECK_DEF=$(BUILD)/eco/eco.def $(LAYOUT) flow/check_rules.tcl | tee $(BUILD)/eco/rules.log | grep check_rules
eco: $(BUILD)/eco/eco.odb

# GDS stream
FINAL_STAGE ?= eco
$(BUILD)/gds/inputs.md5: flow/stream.py $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb FORCE
	$(record_inputs)
$(BUILD)/gds/$(TOP).gds: $(BUILD)/gds/inputs.md5
	klayout -zz -rd stage_def=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def -rd stage_gds=$@ -r flow/stream.py > $(BUILD)/gds/stream.log 2>&1 || (tail -20 $(BUILD)/gds/stream.log; exit 1)
gds: $(BUILD)/gds/$(TOP).gds

# Checks of the placed design
# The placed design is the spare stage's, which adds only the spare islands to placement's.
check-floorplan: $(BUILD)/spares/spares.odb
	FLOORPLAN_DEF=$(BUILD)/scan/scan.def PLACED_DEF=$(BUILD)/spares/spares.def $(LAYOUT) flow/check_floorplan.tcl | grep check_floorplan
check-rules: $(BUILD)/spares/spares.odb
	CHECK_DEF=$(BUILD)/spares/spares.def $(LAYOUT) flow/check_rules.tcl | grep check_rules

# Spare cell check
# CI checks the placed spares against the spare stage's list, and the sign-off target checks them again on the
# routed design with SPARE_ROUTED=1, which adds the layers of the tie nets. SPARE_USED names the list of the
# spares that a metal-only change has taken into the design.
SPARE_DEF ?= $(BUILD)/spares/spares.def
SPARE_ROUTED ?= 0
SPARE_LIST ?= $(BUILD)/spares/spares.csv
SPARE_USED ?=
SPARE_LOG ?= $(dir $(SPARE_DEF))check_spares.log
check-spares: $(SPARE_LIST:.csv=.odb) $(SPARE_DEF:.def=.odb)
	@CHECK_DEF=$(SPARE_DEF) SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_USED) SPARE_ROUTED=$(SPARE_ROUTED) $(LAYOUT) flow/check_spares.tcl > $(SPARE_LOG) 2>&1; status=$$?; \
	  grep check_spares: $(SPARE_LOG) || tail -20 $(SPARE_LOG); exit $$status
.PHONY: check-spares

# One copy of the placed spares loses the island whose loss leaves a register farthest from the next island,
# and another has the D pin of one spare flop opened. The target passes only if the spare check then fails on the island at its mix, distance
# and frozen items alone, and on the open pin at its ties item alone.
# PLANT_SPARES names the design to plant in, and SPARE_USED the spares that a change used there.
PLANTED_SPARES ?= $(BUILD)/planted-spares
PLANT_SPARES ?= $(BUILD)/spares/spares.def
check-spares-planted: $(SPARE_LIST:.csv=.odb) $(PLANT_SPARES:.def=.odb)
	@mkdir -p $(PLANTED_SPARES)
	@for kind in island input; do \
	  PLANT_KIND=$$kind PLANT_SOURCE=$(PLANT_SPARES) PLANT_DEF=$(PLANTED_SPARES)/$$kind.def $(LAYOUT) flow/plant_spares.tcl > $(PLANTED_SPARES)/plant_$$kind.log 2>&1 || { tail -20 $(PLANTED_SPARES)/plant_$$kind.log; exit 1; }; \
	  grep plant_spares: $(PLANTED_SPARES)/plant_$$kind.log; \
	  CHECK_DEF=$(PLANTED_SPARES)/$$kind.def SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_USED) SPARE_ROUTED=0 $(LAYOUT) flow/check_spares.tcl > $(PLANTED_SPARES)/check_$$kind.log 2>&1; echo $$? > $(PLANTED_SPARES)/check_$$kind.status; \
	  grep check_spares: $(PLANTED_SPARES)/check_$$kind.log; \
	done
	@island=$$(sed -n 's/^plant_spares: removed island \([0-9]*\) .*/\1/p' $(PLANTED_SPARES)/plant_island.log); \
	  log=$(PLANTED_SPARES)/check_island.log; \
	  if [ -n "$$island" ] && [ $$(cat $(PLANTED_SPARES)/check_island.status) -ne 0 ] && grep -qx 'check_spares: FAIL (mix, distance, frozen)' $$log && \
	    grep -q "^check_spares: mix FAIL, .*island $$island missing" $$log && grep -q "^check_spares: frozen FAIL, .*: spare_$${island}_[a-z0-9_]* missing" $$log; then \
	    echo "check_spares: removed island $$island found in the mix, distance and frozen items"; \
	  else \
	    echo "check_spares: removed island $$island missed"; exit 1; \
	  fi
	@pin=$$(sed -n 's/^plant_spares: disconnected \([^ ]*\) .*/\1/p' $(PLANTED_SPARES)/plant_input.log); \
	  log=$(PLANTED_SPARES)/check_input.log; \
	  if [ -n "$$pin" ] && [ $$(cat $(PLANTED_SPARES)/check_input.status) -ne 0 ] && grep -qx 'check_spares: FAIL (ties)' $$log && \
	    grep -qF "$$pin open" $$log; then \
	    echo "check_spares: open pin $$pin found in the ties item"; \
	  else \
	    echo "check_spares: open pin $$pin missed"; exit 1; \
	  fi
.PHONY: check-spares-planted

# Metal-only change on copies of the routed stage
# Starting from the final database, the ECO stage in its metal-only mode must route a spare buffer's input
# onto a design net with no cell added, moved or resized, and must fail on an edit that adds a buffer.
METAL_ONLY ?= $(BUILD)/metal-only
check-metal-only: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	@for edit in spare_buffer added_buffer; do \
	  rm -rf $(METAL_ONLY)/$$edit && mkdir -p $(METAL_ONLY)/$$edit/eco; \
	  ln -s $(abspath $(BUILD)/route) $(METAL_ONLY)/$$edit/route; ln -s $(abspath $(BUILD)/views) $(METAL_ONLY)/$$edit/views; \
	  BUILD=$(METAL_ONLY)/$$edit ECO_FROM=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb ECO_METAL_ONLY=1 ECO_EDITS=tests/eco/$$edit.tcl \
	    $(LAYOUT) flow/eco.tcl > $(METAL_ONLY)/$$edit/eco.log 2>&1; \
	  echo $$? > $(METAL_ONLY)/$$edit/status; grep '^eco:' $(METAL_ONLY)/$$edit/eco.log; \
	done
	@test $$(cat $(METAL_ONLY)/spare_buffer/status) -eq 0 && grep -q '^eco: [0-9]* nets routed again: 0 changed cells, [1-9][0-9]* nets rewired' $(METAL_ONLY)/spare_buffer/eco.log \
	  || { echo "metal_only: FAIL the spare buffer's change did not pass as a metal-only change"; exit 1; }
	@test $$(cat $(METAL_ONLY)/added_buffer/status) -ne 0 && grep -q '^eco: FAIL the metal-only change adds, moves or resizes 1 cells' $(METAL_ONLY)/added_buffer/eco.log \
	  || { echo "metal_only: FAIL the added buffer was not refused"; exit 1; }
	@echo "metal_only: PASS, the spare buffer was rewired in metal and the added buffer refused"
.PHONY: check-metal-only

# Cells of the final layout by the step that made them
CELL_DEF ?= $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def
cell-classes: $(CELL_DEF:.def=.odb)
	@python3 flow/cell_classes.py $(CELL_DEF) $(SPARE_USED)
.PHONY: cell-classes

# Layout picture
# The pictures of the final stage are the ones that doc/layout.png, doc/channel.png and doc/spares.png show.
STAGE ?= $(FINAL_STAGE)
picture: $(BUILD)/$(STAGE)/$(STAGE).odb
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl | grep picture:
	STAGE=$(STAGE) CHANNEL_PICTURE=$(BUILD)/$(STAGE)/channel.png QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_channel.tcl | grep picture:
	STAGE=$(STAGE) SPARE_PICTURE=$(BUILD)/$(STAGE)/spares.png QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_spares.tcl | grep picture:
	$(if $(filter $(FINAL_STAGE),$(STAGE)),cp $(BUILD)/$(STAGE)/$(STAGE).png doc/layout.png)
	$(if $(filter $(FINAL_STAGE),$(STAGE)),cp $(BUILD)/$(STAGE)/channel.png doc/channel.png)
	$(if $(filter $(FINAL_STAGE),$(STAGE)),cp $(BUILD)/$(STAGE)/spares.png doc/spares.png)

FORCE:

# Checks of the placed design against its constraints
# A constraint that matches nothing is only a warning of the timer, so the log is searched for it.
check-place: $(BUILD)/spares/spares.odb
	@mkdir -p $(BUILD)/check
	@for mode in func scan; do \
	  CHECK_ODB=$(BUILD)/spares/spares.odb CHECK_FOLDER=$(BUILD)/check CHECK_MODE=$$mode $(LAYOUT) flow/check_place.tcl > $(BUILD)/check/place_$$mode.log 2>&1; status=$$?; \
	  grep check_place: $(BUILD)/check/place_$$mode.log; \
	  if grep -E 'not found|matched no' $(BUILD)/check/place_$$mode.log; then echo "check_place: FAIL constraints of mode $$mode name objects that do not exist"; exit 1; fi; \
	  test $$status -eq 0 || exit 1; \
	done

# Equivalence of a netlist with the RTL
# CI proves the placed netlist, and the sign-off target the routed one, each in one proof.
EQUIV_NETLIST ?= $(BUILD)/spares/spares.v
equiv: $(EQUIV_NETLIST:.v=.odb)
	EQUIV_SYNTH=$(BUILD)/synth $(EQUIVALENCE) $(EQUIV_NETLIST) build/equiv $(THREADS)

# Design file of the 90 MHz grade
# design_90.json is generated from design.json and committed; CI fails where the two part.
design-90:
	python3 flow/grade_design.py design.json 11.111 > design_90.json.part && mv design_90.json.part design_90.json
check-design-90:
	@python3 flow/grade_design.py design.json 11.111 | cmp -s - design_90.json \
	  || { echo "design_90: FAIL design_90.json differs from what make design-90 writes"; exit 1; }
	@echo "design_90: design_90.json follows design.json"
.PHONY: design-90 check-design-90

# Continuous integration
# The function checks with coverage and mutants, the bench at the 90 MHz period, the counter test, the
# register port across a core reset, alone and in the whole block, also in the first cycle after the port's own
# reset, the proofs of COMMIT_APPLIED's equivalent mutants, the root gates' edges and the differential test of
# release 2.0's gate changes, each with its planted fault, the candidate bench's case of that first cycle, the
# flow through placement with its checks, equivalence and the early sign-off.
ci: model-check check-design-90
	signoff run signoff/dmr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function
	signoff run signoff/dmr_90.toml --only design,bench -j $(THREADS) --out build/ci/function-90
	$(MAKE) moire-check moire-check-mutant
	$(MAKE) axi-reset-check axi-reset-check-plant axi-top-check axi-top-check-plant axi-top-check-phase-plant
	$(MAKE) commit-proof commit-proof-plant port-reset-corner
	$(MAKE) gate-check gate-check-plant gating-sim gating-sim-mutant
	$(MAKE) spares check-place check-floorplan check-rules check-spares check-spares-planted equiv
	signoff run signoff/dmr.toml --early $(BUILD)/spares/spares.def -j $(THREADS) --out build/ci/early
.PHONY: check-place equiv ci

# Four-state check of the control outputs after reset
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# XCHECK_NETLIST names a netlist to check in place of the RTL.
XCHECK ?= build/xcheck
xcheck:
	@mkdir -p $(XCHECK)
	@$(if $(XCHECK_NETLIST),printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=\n%s\n' $(XCHECK_NETLIST),python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["files"]))') > $(XCHECK)/files.f
	@printf -- '-v %s\n' $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v >> $(XCHECK)/files.f
	@printf '%s\n' tb/sram_model.sv tests/xcheck/dmr_xcheck_tb.sv >> $(XCHECK)/files.f
	@$(call simulate,$(XCHECK)/files.f,dmr_xcheck_tb) $(if $(XCHECK_NETLIST),+netlist) > $(XCHECK)/xcheck.log 2>&1; status=$$?; grep -E '^xcheck:|ERROR' $(XCHECK)/xcheck.log; exit $$status
.PHONY: xcheck

# Scan shift test on the routed netlist
# The chains are traced in the netlist, then every chain is flushed, measured, shifted through with a
# pattern, and loaded, captured and unloaded with the reset synchronizers at zero and at one.
SCAN_NETLIST ?= $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).v
SCAN_TEST ?= $(BUILD)/scan-test
check-scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_TEST)
	@python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_TEST)/chains.svh > $(SCAN_TEST)/chains.log
	@grep -E 'broken|scan registers' $(SCAN_TEST)/chains.log
	@printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=#1\n+incdir+$(SCAN_TEST)\n' > $(SCAN_TEST)/files.f
	@printf -- '-v %s\n' $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_VIEWS)/verilog/$(SRAM).v >> $(SCAN_TEST)/files.f
	@printf '%s\n' $(SCAN_NETLIST) tests/scan/dmr_scan_tb.sv >> $(SCAN_TEST)/files.f
	@$(call simulate,$(SCAN_TEST)/files.f,dmr_scan_tb) > $(SCAN_TEST)/scan.log 2>&1; status=$$?; grep -E '^scan:' $(SCAN_TEST)/scan.log; exit $$status
.PHONY: check-scan

# Feed points of the supplies for the sign-off's drop analysis
power-sources: $(BUILD)/pdn/pdn.odb
	cp $(BUILD)/pdn/power_sources.toml signoff/dmr.power.toml
.PHONY: power-sources

# Pin table of the integration notes
pin-table: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	FINAL_STAGE=$(FINAL_STAGE) PIN_TABLE=doc/pins.csv $(LAYOUT) flow/pin_table.tcl | grep pin_table:
.PHONY: pin-table

# Hand-off views
# Liberty at each corner from a session of its own, and the abstract, netlist, parasitics and constraints.
# The timing views are written from the functional constraints without their port drivers.
VIEW_CORNERS := slow typical fast
views: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb $(BUILD)/gds/$(TOP).gds
	@mkdir -p $(BUILD)/handoff
	grep -v '^set_driving_cell' constraints/func.sdc > $(BUILD)/handoff/views.sdc
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner FINAL_STAGE=$(FINAL_STAGE) $(LAYOUT) flow/views.tcl > $(BUILD)/handoff/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/handoff/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(BUILD)/handoff/views_$$corner.log; \
	done
	cp $(BUILD)/gds/$(TOP).gds $(BUILD)/handoff/$(TOP).gds
.PHONY: views

# Whole sign-off
# The layout is built to GDS with its ECO stage and hand-off views, the project's own checks run on it, and
# the sign-off command judges the one database as the 90 MHz grade and as the 75 MHz grade.
SIGNOFF_90_OUT ?= build/signoff/dmr-90
signoff: gds views check-floorplan check-pins check-scan xcheck
	$(MAKE) check-spares SPARE_DEF=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def SPARE_ROUTED=1
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).v
	$(MAKE) idle-power
	$(MAKE) idle-power CLK_PERIOD_NS=13.333
	signoff run signoff/dmr_90.toml -j $(THREADS) -D build=$(BUILD) --out $(SIGNOFF_90_OUT)
	signoff run signoff/dmr.toml -j $(THREADS) -D build=$(BUILD) --out $(SIGNOFF_OUT)
.PHONY: signoff

# SRAM derate margins
# The routed block is timed with the sign-off run's parasitics at ss with the SRAM's late derate raised,
# and at ff with its early derate lowered, since its only view is typical.
# OpenROAD times it, as the sign-off does. The layout tool picks other reference registers for the port
# budgets and misses the sign-off's worst setup slack by 330 ps, which the script's baseline check catches.
SIGNOFF_OUT ?= build/signoff/dmr
SRAM_DERATE_SIGNOFF ?= $(SIGNOFF_90_OUT)
SRAM_DERATE ?= $(BUILD)/sram-derate
SRAM_DERATE_CORNERS := ss_100C_1v60 ff_n40C_1v95
sram-derate:
	@mkdir -p $(SRAM_DERATE)
	@for corner in $(SRAM_DERATE_CORNERS); do \
	  rm -f $(SRAM_DERATE)/$$corner.txt; \
	  SRAM_DERATE_CORNER=$$corner SRAM_DERATE_OUT=$(SRAM_DERATE) SIGNOFF_OUT=$(SRAM_DERATE_SIGNOFF) openroad -no_splash -exit flow/sram_derate.tcl > $(SRAM_DERATE)/$$corner.log 2>&1; status=$$?; \
	  grep '^sram_derate:' $(SRAM_DERATE)/$$corner.log; \
	  test $$status -eq 0 -a -f $(SRAM_DERATE)/$$corner.txt || { tail -5 $(SRAM_DERATE)/$$corner.log; exit 1; }; \
	done
	cat $(addprefix $(SRAM_DERATE)/,$(addsuffix .txt,$(SRAM_DERATE_CORNERS))) > $(SRAM_DERATE)/table.txt
.PHONY: sram-derate

# Hand-off set
# The routed database, GDS and views of a build that sign-off has judged at both grades, with the runs'
# parasitics, timing and drop reports, each grade's constraints, the rule lists and the rule check, the scan
# chains and a manifest. Every view is read back before the manifest is written, and one that is missing or
# does not read fails the target. The parasitics and the drop are the 90 MHz run's, whose extraction is the
# same and whose power is the higher.
SIGNOFF_OUT ?= build/signoff/dmr
HANDOFF ?= $(BUILD)/handoff-set
HANDOFF_EXTRA ?=
HANDOFF_MODES := func scan
HANDOFF_GRADES := 90mhz:11.111:$(SIGNOFF_90_OUT) 75mhz:13.333:$(SIGNOFF_OUT)
HANDOFF_EXTRACTIONS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_REPORTED := ss_100C_1v60 ff_n40C_1v95
HANDOFF_REPORTS := effective.sdc setup.rpt hold.rpt max_skew.rpt min_period.rpt min_pulse_width.rpt max_slew.rpt max_capacitance.rpt max_fanout.rpt sta.tsv
handoff_copy = test -s $(1) && cp $(1) $(2) || { echo "handoff: FAIL missing or empty $(1)"; exit 1; }
handoff_step = HANDOFF=$(HANDOFF) HANDOFF_STEP=$(1) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/checks/$(2).log 2>&1; status=$$?; \
  grep '^handoff:' $(HANDOFF)/checks/$(2).log; test $$status -eq 0 || { tail -5 $(HANDOFF)/checks/$(2).log; echo "handoff: FAIL $(1) step $(2)"; exit 1; }
handoff-set: views
	@rm -rf $(HANDOFF)
	@mkdir -p $(addprefix $(HANDOFF)/,layout views parasitics constraints timing ir rules scan spares checks)
	@$(call handoff_copy,$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb,$(HANDOFF)/layout/$(TOP).odb)
	@$(call handoff_copy,$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def,$(HANDOFF)/layout/$(TOP).def)
	@$(call handoff_copy,$(BUILD)/gds/$(TOP).gds,$(HANDOFF)/layout/$(TOP).gds)
	@for view in $(TOP).lef $(TOP)_slow.lib $(TOP)_typical.lib $(TOP)_fast.lib $(TOP).v; do \
	  $(call handoff_copy,$(BUILD)/handoff/$$view,$(HANDOFF)/views/$$view); \
	done
	@for corner in $(HANDOFF_EXTRACTIONS); do \
	  $(call handoff_copy,$(SIGNOFF_90_OUT)/parasitics/$$corner.spef,$(HANDOFF)/parasitics/$(TOP)_$$corner.spef); \
	done

# Constraints of each grade, with the clk period written in, and the reports of each grade's sign-off run
	@$(call handoff_copy,constraints/scan.sdc,$(HANDOFF)/constraints/scan.sdc)
	@for entry in $(HANDOFF_GRADES); do \
	  IFS=: read grade period run <<< "$$entry"; \
	  grep -q '^set clk_period $$::env(CLK_PERIOD_NS)$$' constraints/func.sdc || { echo "handoff: FAIL constraints/func.sdc does not take CLK_PERIOD_NS"; exit 1; }; \
	  sed -e '/^if {!\[info exists ::env(CLK_PERIOD_NS)\]}/d' -e "s/^set clk_period \$$::env(CLK_PERIOD_NS)$$/set clk_period $$period/" \
	    constraints/func.sdc > $(HANDOFF)/constraints/func_$$grade.sdc; \
	  grep -qx "set clk_period $$period" $(HANDOFF)/constraints/func_$$grade.sdc || { echo "handoff: FAIL no clk period in func_$$grade.sdc"; exit 1; }; \
	  $(call handoff_copy,$$run/report.json,$(HANDOFF)/signoff_report_$$grade.json); \
	  grep -q '"verdict": *"PASS"' $$run/report.json || echo "handoff: the $$grade sign-off run in $$run did not pass"; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_REPORTED); do \
	    mkdir -p $(HANDOFF)/timing/$$grade/$$mode/$$corner; \
	    for report in $(HANDOFF_REPORTS); do \
	      test -f $$run/timing/$$mode/$$corner/$$report || { echo "handoff: FAIL missing $$run/timing/$$mode/$$corner/$$report"; exit 1; }; \
	      cp $$run/timing/$$mode/$$corner/$$report $(HANDOFF)/timing/$$grade/$$mode/$$corner/; \
	    done; \
	  done; done; \
	  echo "handoff: $$grade constraints at $$period ns and sign-off reports from $$run"; \
	done

# Drop of the 90 MHz grade
	@for rail in VPWR VGND; do \
	  for report in log voltage.csv current.csv; do $(call handoff_copy,$(SIGNOFF_90_OUT)/ir/$$rail.$$report,$(HANDOFF)/ir/); done; \
	  grep -q 'Worstcase IR drop' $(HANDOFF)/ir/$$rail.log || { echo "handoff: FAIL no drop figure in $(SIGNOFF_90_OUT)/ir/$$rail.log"; exit 1; }; \
	  echo "handoff: $$rail $$(grep -E 'Percentage drop' $(HANDOFF)/ir/$$rail.log | tr -s ' ')"; \
	done

# Rule lists and the rule check of the routed DEF
	@$(call handoff_step,rules,rules)
	@CHECK_DEF=$(HANDOFF)/layout/$(TOP).def $(LAYOUT) flow/check_rules.tcl > $(HANDOFF)/rules/check_rules.log 2>&1; status=$$?; \
	  echo $$status > $(HANDOFF)/rules/check_rules.status; \
	  grep '^check_rules:' $(HANDOFF)/rules/check_rules.log | tail -1; \
	  test $$status -eq 0 || { echo "handoff: FAIL the rule check of the routed DEF exited $$status"; exit 1; }

# Spare list, once the spare check has held it to the routed DEF
# The list gains a column with the use of each spare that a metal-only change took, empty for the others.
	@CHECK_DEF=$(HANDOFF)/layout/$(TOP).def SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_USED) SPARE_ROUTED=1 $(LAYOUT) flow/check_spares.tcl > $(HANDOFF)/checks/spares.log 2>&1 \
	  || { grep check_spares: $(HANDOFF)/checks/spares.log; echo "handoff: FAIL the spare check of the routed DEF"; exit 1; }
	@cp $(dir $(SPARE_LIST))islands.csv $(HANDOFF)/spares/
	@awk -F, 'FILENAME != "$(SPARE_LIST)" { if (FNR > 1) use[$$1] = $$3; next } FNR == 1 { print $$0 ",use"; next } { print $$0 "," use[$$1] }' \
	  $(SPARE_USED) $(SPARE_LIST) > $(HANDOFF)/spares/spares.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/spares/spares.csv) - 1)) spare and tie cells in $$(($$(wc -l < $(HANDOFF)/spares/islands.csv) - 1)) islands, $$(awk -F, 'NR > 1 && $$NF != ""' $(HANDOFF)/spares/spares.csv | wc -l) used, spares/spares.csv"

# Scan chains of the routed netlist
	@python3 tests/scan/scan_chains.py $(HANDOFF)/views/$(TOP).v $(HANDOFF)/checks/chains.svh $(HANDOFF)/scan > $(HANDOFF)/checks/chains.log || { echo "handoff: FAIL scan chain tracing"; exit 1; }
	@! grep -P '\tbroken\t' $(HANDOFF)/scan/chains.tsv || { echo "handoff: FAIL broken scan chain"; exit 1; }
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/scan/chains.tsv) - 1)) scan chains, $$(($$(wc -l < $(HANDOFF)/scan/chain_order.tsv) - 1)) registers"

# Read-back of the netlist, parasitics and constraints in the timer, with timing at each grade, corner and mode
	@for entry in $(HANDOFF_GRADES); do grade=$${entry%%:*}; for mode in $(HANDOFF_MODES); do for corner in slow typical fast; do \
	  export HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner; $(call handoff_step,timing,timing_$${grade}_$${mode}_$$corner); \
	done; done; done
	@{ printf 'grade\tmode\tcorner\tsetup_signoff_ns\tsetup_flow_ns\tsetup_tns_flow_ns\thold_signoff_ns\thold_flow_ns\thold_tns_flow_ns\tendpoints_flow\n'; \
	  cat $(HANDOFF)/timing/*/*/*/flow_summary.tsv; } > $(HANDOFF)/timing/slack_summary.tsv && rm $(HANDOFF)/timing/*/*/*/flow_summary.tsv

# Clock insertion delays at each corner, and the pin table
	@for corner in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
	  FINAL_STAGE=$(FINAL_STAGE) LATENCY_CORNER=$${corner%%:*} LATENCY_SPEF=$(SIGNOFF_90_OUT)/parasitics/$${corner#*:}.spef \
	    LATENCY_REPORT=$(HANDOFF)/timing/clock_latency_$${corner%%:*}.csv $(LAYOUT) flow/clock_latency.tcl > $(HANDOFF)/checks/clock_latency_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(HANDOFF)/checks/clock_latency_$${corner%%:*}.log; echo "handoff: FAIL clock latency at $${corner%%:*}"; exit 1; }; \
	done
	@{ head -1 $(HANDOFF)/timing/clock_latency_slow.csv; tail -q -n +2 $(addprefix $(HANDOFF)/timing/clock_latency_,$(addsuffix .csv,slow typical fast)); } > $(HANDOFF)/timing/clock_latency.csv
	@rm $(addprefix $(HANDOFF)/timing/clock_latency_,$(addsuffix .csv,slow typical fast))
	@sed 's/^/handoff: clock latency /' $(HANDOFF)/timing/clock_latency.csv
	@FINAL_STAGE=$(FINAL_STAGE) PIN_TABLE=$(HANDOFF)/views/pins.csv $(LAYOUT) flow/pin_table.tcl > $(HANDOFF)/checks/pin_table.log 2>&1 \
	  || { tail -5 $(HANDOFF)/checks/pin_table.log; echo "handoff: FAIL pin table"; exit 1; }
	@echo "handoff: $$(grep -c '^[a-z_]*[^,]*,\(input\|output\)' $(HANDOFF)/views/pins.csv) signal pins in views/pins.csv"

# Read-back of the abstract and each timing view, and of the GDS against the DEF
	@for corner in slow typical fast; do \
	  export HANDOFF_CORNER=$$corner; $(call handoff_step,abstract,abstract_$$corner); \
	done
	@python3 flow/check_gds.py $(HANDOFF)/layout/$(TOP).gds $(HANDOFF)/layout/$(TOP).def > $(HANDOFF)/checks/gds.log 2>&1; status=$$?; \
	  cat $(HANDOFF)/checks/gds.log; test $$status -eq 0 || { echo "handoff: FAIL GDS read-back"; exit 1; }

# Files that a change adds to the set, such as the list of changed masks
	@for file in $(HANDOFF_EXTRA); do $(call handoff_copy,$$file,$(HANDOFF)/checks/); done

# Manifest
	@cp flow/handoff_readme.rst $(HANDOFF)/README.rst
	@commit=$$(git rev-parse HEAD); tree=$$(test -z "$$(git status --porcelain)" && echo clean || echo modified); \
	  cd $(HANDOFF) && { \
	    printf '# commit %s, tree %s, sign-off runs %s\n# sha256\tbytes\tfile\n' $$commit $$tree "$(abspath $(SIGNOFF_90_OUT)) $(abspath $(SIGNOFF_OUT))"; \
	    find . -type f ! -name manifest.tsv -printf '%P\n' | sort | while read file; do \
	      printf '%s\t%s\t%s\n' $$(sha256sum "$$file" | cut -d' ' -f1) $$(stat -c %s "$$file") "$$file"; \
	    done; \
	  } > manifest.tsv; \
	  echo "handoff: PASS, $$(grep -vc '^#' manifest.tsv) files, $$(awk -F'\t' '!/^#/ {total += $$2} END {printf "%.1f MB", total / 1e6}' manifest.tsv), commit $$commit, tree $$tree"
.PHONY: handoff-set

# Hand-off set of the current release
handoff: handoff-set
.PHONY: handoff

# Rule check on a planted violation
# A copy of the routed DEF gets one met4 wire on a reserved track in the datapath. The target passes only
# if the rule check then fails with that wire counted in its flow class.
PLANTED ?= $(BUILD)/planted
check-rules-planted: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	@mkdir -p $(PLANTED)
	@PLANT_SOURCE=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def PLANT_DEF=$(PLANTED)/planted.def $(LAYOUT) flow/plant_rule3.tcl > $(PLANTED)/plant.log 2>&1 || { tail -20 $(PLANTED)/plant.log; exit 1; }
	@grep plant_rule3: $(PLANTED)/plant.log
	@CHECK_DEF=$(PLANTED)/planted.def $(LAYOUT) flow/check_rules.tcl > $(PLANTED)/rules.log 2>&1; status=$$?; \
	  grep check_rules: $(PLANTED)/rules.log; \
	  if [ $$status -ne 0 ] && grep -q '^check_rules: FAIL rule 3 (flow class 1)' $(PLANTED)/rules.log; then \
	    echo "check_rules: planted wire found in the flow class, exit status $$status"; \
	  else \
	    echo "check_rules: planted wire missed, exit status $$status"; exit 1; \
	  fi
.PHONY: check-rules-planted

# A second copy gets one via4 of the power grid back on an SRAM supply bar at a reserved track, where the grid
# script leaves its vias out. The target passes only if the rule check then fails in the grid part of its stub
# class, with the signal part still within its figure.
PLANTED_VIA ?= $(BUILD)/planted-via
check-rules-planted-via: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	@mkdir -p $(PLANTED_VIA)
	@PLANT_SOURCE=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def PLANT_DEF=$(PLANTED_VIA)/planted.def $(LAYOUT) flow/plant_rule3_via.tcl > $(PLANTED_VIA)/plant.log 2>&1 || { tail -20 $(PLANTED_VIA)/plant.log; exit 1; }
	@grep plant_rule3: $(PLANTED_VIA)/plant.log
	@CHECK_DEF=$(PLANTED_VIA)/planted.def $(LAYOUT) flow/check_rules.tcl > $(PLANTED_VIA)/rules.log 2>&1; status=$$?; \
	  grep check_rules: $(PLANTED_VIA)/rules.log; \
	  if [ $$status -ne 0 ] && grep -q '^check_rules: FAIL rule 3 (stub class grid part 1 above the 0 of rule-3-pin-stubs), OPEN' $(PLANTED_VIA)/rules.log; then \
	    echo "check_rules: planted via found in the grid part of the stub class, exit status $$status"; \
	  else \
	    echo "check_rules: planted via missed, exit status $$status"; exit 1; \
	  fi
.PHONY: check-rules-planted-via

# Pin table check
# The routed design must keep the outline and signal pins of doc/pins.csv, so that it stays a drop-in
# replacement of the last release. The table gives no outline, so the frozen die size is given here.
PIN_DIE_UM ?= 2258.14 1512.32
check-pins: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	CHECK_DEF=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def PIN_TABLE=doc/pins.csv PIN_DIE_UM="$(PIN_DIE_UM)" $(LAYOUT) flow/check_pins.tcl | grep check_pins
.PHONY: check-pins

# A copy of the routed DEF gets one signal pin moved by one track along its edge. The target passes only
# if the pin check then fails with that pin's centre as its one difference.
PLANTED_PIN ?= $(BUILD)/planted-pin
MOVED_PIN := s_axi_rdata[0]
check-pins-planted: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	@mkdir -p $(PLANTED_PIN)
	@PLANT_PIN='$(MOVED_PIN)' PLANT_SOURCE=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def PLANT_DEF=$(PLANTED_PIN)/planted.def $(LAYOUT) flow/plant_pin.tcl > $(PLANTED_PIN)/plant.log 2>&1 || { tail -20 $(PLANTED_PIN)/plant.log; exit 1; }
	@grep plant_pin: $(PLANTED_PIN)/plant.log
	@CHECK_DEF=$(PLANTED_PIN)/planted.def PIN_TABLE=doc/pins.csv PIN_DIE_UM="$(PIN_DIE_UM)" $(LAYOUT) flow/check_pins.tcl > $(PLANTED_PIN)/pins.log 2>&1; status=$$?; \
	  grep check_pins: $(PLANTED_PIN)/pins.log; \
	  if [ $$status -ne 0 ] && grep -qF 'check_pins: FAIL $(MOVED_PIN) centre ' $(PLANTED_PIN)/pins.log && \
	    grep -qx 'check_pins: FAIL 1 difference from doc/pins.csv' $(PLANTED_PIN)/pins.log; then \
	    echo "check_pins: moved pin $(MOVED_PIN) found, exit status $$status"; \
	  else \
	    echo "check_pins: moved pin $(MOVED_PIN) missed, exit status $$status"; exit 1; \
	  fi
.PHONY: check-pins-planted

# Mutant proofs
# The two survivors of the mutation check that no port shows are proved equal to the RTL from reset. The
# third only changes a root clock gate, so the gates are counted in the idle run instead.
MUTANT_BUILD ?= build/mutants
MUTANT_BUDGET ?= 1800
GATE_PATCH ?=
GATE_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MUTANT_SURVIVORS := window_valid_stuck1 rest_fraction_bit1
mutant-proofs: $(BUILD)/views/$(SRAM).lib $(BUILD)/views/$(SRAM).lef
	@status=0; \
	for survivor in $(MUTANT_SURVIVORS); do \
	  $(MUTANT_EQUIVALENCE) tests/mutants/$$survivor.patch $(MUTANT_BUILD)/$$survivor $(THREADS) $(MUTANT_BUDGET) || status=1; \
	done; \
	$(MAKE) --no-print-directory gate-check || status=1; \
	exit $$status

# Proof of the power changes
# The RTL is proved equal, from reset, to release 1.1's function, folded into the RTL at CHANGE_REFERENCE.
# Only a proof passes; an undecided one fails.
CHANGE_REFERENCE ?= b975405
CHANGE_BUDGET ?= 1200
change-proof: $(BUILD)/views/$(SRAM).lib $(BUILD)/views/$(SRAM).lef
	$(CHANGE_EQUIVALENCE) $(CHANGE_REFERENCE) build/change-proof $(THREADS) $(CHANGE_BUDGET)
.PHONY: change-proof

# Proof of the delay rings
# The reconstruction unit is proved against release 1.1's by k-induction with the open prover, since the
# equivalence tool found no relation between the rings and the shift registers (make change-proof). Each
# design keeps the assertion that its sum and timing delay meet, which constrains the unit's inputs, so the
# proof takes it out. RECON_PROOF_PLANT=1 starts the timing ring's read pointer one entry late, which the
# proof must fail.
RECON_PROOF ?= build/recon-proof
RECON_PROOF_TASK ?= induct
recon-proof:
	@rm -rf $(RECON_PROOF) && mkdir -p $(RECON_PROOF)
	@git show $(CHANGE_REFERENCE):rtl/dmr_recon.sv | sed 's/^module dmr_recon$$/module dmr_recon_old/' > $(RECON_PROOF)/dmr_recon_old.sv
	@cp rtl/dmr_pkg.sv rtl/dmr_clock_gate.sv rtl/dmr_recon.sv tests/equiv/recon_miter.sv tests/equiv/gate_model.sv $(RECON_PROOF)/
	@if [ -n "$(RECON_PROOF_PLANT)" ]; then \
	  sed -i "s/timing_read <= TIMING_BITS'(TIMING_DEPTH - TIMING_STEPS);/timing_read <= TIMING_BITS'(TIMING_DEPTH - TIMING_STEPS + 1);/" $(RECON_PROOF)/dmr_recon.sv; \
	  grep -q 'TIMING_STEPS + 1)' $(RECON_PROOF)/dmr_recon.sv || { echo "recon_proof: FAIL the read pointer was not planted"; exit 1; }; \
	  echo "recon_proof: read pointer planted one entry late"; \
	fi
	@old=$$(grep -n 'assert (sum_valid && sum_flags == out_flags)' $(RECON_PROOF)/dmr_recon_old.sv | cut -d: -f1); \
	  new=$$(grep -n 'assert (sum_valid && sum_flags == out_flags)' $(RECON_PROOF)/dmr_recon.sv | cut -d: -f1); \
	  test -n "$$old" -a -n "$$new" || { echo "recon_proof: FAIL the meeting assertion is missing"; exit 1; }; \
	  sed -e "s/@OLD_CHECK@/$$old/g" -e "s/@NEW_CHECK@/$$new/g" tests/equiv/recon.sby > $(RECON_PROOF)/recon.sby
	@echo "recon_proof: $(RECON_PROOF_TASK) of u_recon against commit $(CHANGE_REFERENCE)"
	@(cd $(RECON_PROOF) && timeout 1800 sby -f recon.sby $(RECON_PROOF_TASK) > sby.log 2>&1); status=$$?; \
	  grep -E 'summary|DONE' $(RECON_PROOF)/sby.log | tail -4; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(RECON_PROOF)/sby.log; then echo "recon_proof: PASS"; else echo "recon_proof: FAIL (exit $$status)"; exit 1; fi
.PHONY: recon-proof

# Internal checks of the survivors
# Each runs a bench run with a checker that looks inside the design, on the RTL or on a copy with
# CHECK_PATCH applied: gate-check counts the root clock gates' edges in the idle run, and unit-check
# follows the classifier's valid stream and compares every log unit with the specification in the
# images run, whose pictures give energies down to a few units.
CHECK_PATCH ?= $(GATE_PATCH)
UNIT_RUN ?= images
internal_check = \
	rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1) && cp -r rtl $(MUTANT_BUILD)/$(1)/ && \
	$(if $(CHECK_PATCH),patch -s -p1 -d $(MUTANT_BUILD)/$(1) < $(CHECK_PATCH) &&,) \
	{ printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=\n+incdir+tb\n'; \
	  printf -- '-v %s\n' $(GATE_CELL_MODELS)/primitives.v $(GATE_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf '$(MUTANT_BUILD)/$(1)/%s\n' $(SOURCES); \
	  printf '%s\n' tb/sram_model.sv tb/dmr_tb.sv $(2); } > $(MUTANT_BUILD)/$(1)/files.f && \
	echo "$(1): $(3) run on the RTL$(if $(CHECK_PATCH), with $(CHECK_PATCH))" && \
	$(call simulate_pinned,$(MUTANT_BUILD)/$(1)/files.f,$(4)) +test=$(3) > $(MUTANT_BUILD)/$(1)/run.log 2>&1; \
	status=$$?; grep '^$(1):' $(MUTANT_BUILD)/$(1)/run.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(MUTANT_BUILD)/$(1)/run.log && grep -q '^$(5) PASS' $(MUTANT_BUILD)/$(1)/run.log \
	  || { echo "$(1): FAIL (simulator exit $$status)"; exit 1; }; \
	echo "$(1): PASS"
gate-check:
	@$(call internal_check,gates,tests/gates/dmr_gate_tb.sv,idle,dmr_gate_tb,GATES)
unit-check:
	@$(call internal_check,units,tests/units/dmr_unit_tb.sv,$(UNIT_RUN),dmr_unit_tb,UNITS)

# The gate check on a planted fault: u_gate_col without its valid opens during the core reset, which the check
# must report by name. A patch that does not apply or a run that does not build is not taken for a failure.
gate-check-plant:
	@if $(MAKE) --no-print-directory gate-check CHECK_PATCH=tests/gates/column_gate_in_reset.patch; then \
	  echo "gate-check-plant: FAIL, the gate check passed on the planted fault"; exit 1; \
	fi
	@grep -q '^gates: u_gate_col opened during the core reset' $(MUTANT_BUILD)/gates/run.log \
	  || { echo "gate-check-plant: FAIL, the gate check failed without naming u_gate_col"; exit 1; }
	@echo "gate-check-plant: PASS, the gate check fails on tests/gates/column_gate_in_reset.patch"

# Survivors against the internal checks
# Both checks must pass on the RTL, and each survivor must fail the check that is meant to show it. The line
# period survivor is shown by the differential test, in the frames whose lines are 2,048 clocks or longer.
SURVIVOR_CHECKS := window_valid_stuck1:unit-check window_valid_stuck1:gate-check rest_fraction_bit1:unit-check \
	analysis_gate_open:gate-check
survivor-tests:
	@$(MAKE) --no-print-directory gate-check unit-check CHECK_PATCH=
	@for pair in $(SURVIVOR_CHECKS); do \
	  case $${pair#*:} in gate-check) log=$(MUTANT_BUILD)/gates/run.log; word=GATES;; \
	    *) log=$(MUTANT_BUILD)/units/run.log; word=UNITS;; esac; \
	  if $(MAKE) --no-print-directory $${pair#*:} CHECK_PATCH=tests/mutants/$${pair%%:*}.patch; then \
	    echo "survivors: $${pair%%:*} passed $${pair#*:}, so it is not shown"; exit 1; \
	  fi; \
	  grep -q -E "^$$word FAIL \([0-9]+\)" $$log \
	    || { echo "survivors: $${pair%%:*} stopped $${pair#*:} without the check's own count of failures"; exit 1; }; \
	  echo "survivors: $${pair%%:*} fails $${pair#*:}, as it must"; \
	done
	@$(MAKE) --no-print-directory gating-sim-mutant CHANGE_SIM_PATCH=tests/mutants/period_bit11_stuck0.patch CHANGE_SIM_DETECT=any
	@echo "survivors: period_bit11_stuck0 fails gating-sim, as it must"
	@echo "survivors: PASS"
.PHONY: mutant-proofs gate-check gate-check-plant unit-check survivor-tests

