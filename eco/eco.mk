# Release 1.1 ECO on the routed database of release 1.0

ECO_BUILD ?= build/eco
ECO_RTL_PATCH := eco/moire_count.patch
ECO_PATCHES := $(ECO_RTL_PATCH) eco/moire_count_tb.patch
ECO_SOURCE := $(ECO_BUILD)/src
ECO_RELEASE ?= build/flow
ECO_START := $(ECO_RELEASE)/eco

# Patched sources
# The committed RTL, bench and model are copied and patched; the copy's design file names the copy's files.
$(ECO_BUILD)/src/inputs.md5: $(ECO_PATCHES) design.json $(SOURCES) $(wildcard tb/* model/* tests/cases/*) eco/eco.mk FORCE
	$(record_inputs)
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/src/inputs.md5
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model
	@cp -r rtl tb model design.json $(ECO_SOURCE)/
	@rm -rf $(ECO_SOURCE)/tests && mkdir -p $(ECO_SOURCE)/tests && cp -r tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@python3 eco/source_design.py $(ECO_SOURCE) > $@.new && mv $@.new $@
	@echo "eco: sources patched with $(ECO_PATCHES) in $(ECO_SOURCE)"
eco-source: $(ECO_SOURCE)/design.json

# Stages of the ECO build
# They are made from the release's build. Where make runs on the ECO's folder itself (for its GDS, views and
# checks), they are taken as made, and the release's rules for that folder are not used.
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

# SRAM views of the ECO build
$(ECO_BUILD)/views/$(SRAM).lib $(ECO_BUILD)/views/$(SRAM).lef: $(ECO_RELEASE)/views/$(SRAM).lib $(ECO_RELEASE)/views/$(SRAM).lef
	@mkdir -p $(ECO_BUILD)/views
	cp $(ECO_RELEASE)/views/$(SRAM).lib $(ECO_RELEASE)/views/$(SRAM).lef $(ECO_BUILD)/views/

# Choices of release 1.0's operators
# Release 1.0's RTL is synthesized again with the release's script, which also records how each operator was
# built. The netlist must equal release 1.0's, or the record would describe another build.
ECO_CHOICES := $(ECO_BUILD)/release-synth/choices.txt
$(ECO_BUILD)/release-synth/inputs.md5: tools/synth.tcl tools/eco_synth.tcl tools/tools.mk constraints/func.sdc $(DESIGN) $(SOURCES) $(ECO_BUILD)/views/$(SRAM).lib $(ECO_BUILD)/views/$(SRAM).lef FORCE
	$(record_inputs)
$(ECO_CHOICES): $(ECO_BUILD)/release-synth/inputs.md5 $(ECO_RELEASE)/synth/$(TOP).v
	ECO_SYNTH_MODE=record ECO_SYNTH_CHOICES=$@.new $(ECO_SYNTHESIZE) $(DESIGN) $(ECO_BUILD)/release-synth $(THREADS) > $(ECO_BUILD)/release-synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/release-synth/synth.log; exit 1)
	@cmp -s $(ECO_BUILD)/release-synth/$(TOP).v $(ECO_RELEASE)/synth/$(TOP).v || { echo "eco: FAIL the recorded synthesis differs from release 1.0's netlist"; exit 1; }
	@mv $@.new $@
	@echo "eco: choices of release 1.0's operators recorded, its netlist rebuilt the same"

# Synthesis of the patched RTL
# Its operators are built as release 1.0's where the text is the same.
$(ECO_BUILD)/synth/inputs.md5: tools/synth.tcl tools/eco_synth.tcl tools/tools.mk constraints/func.sdc $(ECO_SOURCE)/design.json $(ECO_RTL_PATCH) $(SOURCES) $(ECO_BUILD)/views/$(SRAM).lib $(ECO_BUILD)/views/$(SRAM).lef $(ECO_CHOICES) FORCE
	$(record_inputs)
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.md5
	ECO_SYNTH_MODE=like ECO_SYNTH_CHOICES=$(ECO_CHOICES) $(ECO_SYNTHESIZE) $(ECO_SOURCE)/design.json $(ECO_BUILD)/synth $(THREADS) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E '$(SYNTHESIS_SUMMARY)' $(ECO_BUILD)/synth/synth.log
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-source eco-synth

# Patch of the routed database
# The patch holds the cells of the changed logic and the pins that change, found by comparing the start
# layout's netlist with the patched RTL's.
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(ECO_BUILD)/patch/inputs.md5: eco/derive_patch.py $(ECO_START)/eco.v $(ECO_BUILD)/synth/$(TOP).v FORCE
	$(record_inputs)
$(ECO_BUILD)/patch/patch.json: $(ECO_BUILD)/patch/inputs.md5
	python3 eco/derive_patch.py --start $(ECO_START)/eco.v --changed $(ECO_BUILD)/synth/$(TOP).v \
	  --liberty $(ECO_LIBERTY) --liberty $(ECO_BUILD)/views/$(SRAM).lib --hold scan_en=0 --inserted 'scan_out*' \
	  --output $@ > $(ECO_BUILD)/patch/derive.log 2>&1 || { tail -5 $(ECO_BUILD)/patch/derive.log; exit 1; }
	@grep -v 'reconnect' $(ECO_BUILD)/patch/derive.log
eco-patch: $(ECO_BUILD)/patch/patch.json

# Functional ECO
$(ECO_BUILD)/functional/inputs.md5: flow/functional_eco.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(ECO_START)/eco.odb $(ECO_BUILD)/patch/patch.json FORCE
	$(record_inputs)
$(ECO_BUILD)/functional/functional.odb: $(ECO_BUILD)/functional/inputs.md5
	ECO_START_ODB=$(ECO_START)/eco.odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl BUILD=$(ECO_BUILD) \
	  $(LAYOUT) flow/functional_eco.tcl > $(ECO_BUILD)/functional/functional.log 2>&1 || (tail -30 $(ECO_BUILD)/functional/functional.log; exit 1)
	@grep '^eco:' $(ECO_BUILD)/functional/functional.log
	CHECK_DEF=$(ECO_BUILD)/functional/functional.def BUILD=$(ECO_BUILD) $(LAYOUT) flow/check_rules.tcl > $(ECO_BUILD)/functional/rules.log 2>&1; \
	  status=$$?; grep check_rules $(ECO_BUILD)/functional/rules.log; test $$status -eq 0 || { rm -f $@; exit 1; }

endif
eco-functional: $(ECO_BUILD)/functional/functional.odb

.PHONY: eco-patch eco-functional

# GDS, views and checks of the ECO database
# The release's targets run on the ECO's build folder, with its final stage.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL_STAGE=functional -o $(ECO_BUILD)/functional/functional.odb
ECO_SIGNOFF_OUT ?= build/signoff/dmr-eco
eco-gds: eco-functional
	$(ECO_MAKE) gds
eco-views: eco-gds
	$(ECO_MAKE) views
eco-checks: eco-views
	$(ECO_MAKE) check-scan SCAN_TEST=$(ECO_BUILD)/scan-test
	$(ECO_MAKE) xcheck XCHECK=$(ECO_BUILD)/xcheck XCHECK_NETLIST=$(ECO_BUILD)/functional/functional.v
	$(ECO_MAKE) idle-power POWER_FLOW=$(ECO_BUILD) POWER_STAGE=functional POWER_BUILD=$(ECO_BUILD)/power POWER_TB=$(ECO_SOURCE)/tb
eco-signoff: eco-checks
	signoff run signoff/dmr_eco.toml -j $(THREADS) -D build=$(ECO_BUILD) -D release=$(ECO_RELEASE) --out $(ECO_SIGNOFF_OUT)
eco-handoff: eco-views
	$(ECO_MAKE) handoff-set SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF=$(ECO_BUILD)/handoff-set
.PHONY: eco-gds eco-views eco-checks eco-signoff eco-handoff

# Reference model checks of the patched model
eco-model-check: eco-source
	$(MODEL_PYTHON) $(ECO_SOURCE)/model/check_model.py
.PHONY: eco-model-check
