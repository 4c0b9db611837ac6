# Release 1.4 ECO on the routed database of release 1.3

ECO_BUILD ?= build/eco
ECO_RTL_PATCH := eco/commit_applied.patch
ECO_PATCHES ?= $(ECO_RTL_PATCH) eco/commit_applied_tb.patch
ECO_SOURCE := $(ECO_BUILD)/src
ECO_RELEASE ?= build/flow
ECO_START := $(ECO_RELEASE)/eco
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Patched sources
# The committed RTL, bench and model are copied and patched; the copy's design file names the copy's files.
$(ECO_BUILD)/src/inputs.md5: $(ECO_PATCHES) design.json $(SOURCES) $(filter-out %/__pycache__,$(wildcard tb/* model/* tests/cases/*)) eco/eco.mk eco/source_design.py FORCE
	$(record_inputs)
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/src/inputs.md5
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/design.json
	@cp -r rtl tb model design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@python3 eco/source_design.py $(ECO_SOURCE) > $@.new && mv $@.new $@
	@echo "eco: sources patched with $(ECO_PATCHES) in $(ECO_SOURCE)"
eco-source: $(ECO_SOURCE)/design.json
.PHONY: eco-source

# Stages of the ECO build
# They are made from the release's build. Where make runs on the ECO's folder itself (for its GDS, views and
# checks), they are taken as made, and the release's rules for that folder are not used.
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

# SRAM views of the ECO build
$(ECO_BUILD)/views/$(SRAM).lib $(ECO_BUILD)/views/$(SRAM).lef: $(ECO_RELEASE)/views/$(SRAM).lib $(ECO_RELEASE)/views/$(SRAM).lef
	@mkdir -p $(ECO_BUILD)/views
	cp $(ECO_RELEASE)/views/$(SRAM).lib $(ECO_RELEASE)/views/$(SRAM).lef $(ECO_BUILD)/views/

# Synthesis of the patched RTL, which sign-off's equivalence check compares with the ECO's netlist
$(ECO_BUILD)/synth/inputs.md5: tools/synth.tcl tools/tools.mk constraints/func.sdc $(ECO_SOURCE)/design.json $(ECO_RTL_PATCH) $(SOURCES) $(ECO_BUILD)/views/$(SRAM).lib $(ECO_BUILD)/views/$(SRAM).lef FORCE
	$(record_inputs)
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.md5
	BUILD=$(ECO_BUILD) $(SYNTHESIZE) $(ECO_SOURCE)/design.json $(ECO_BUILD)/synth $(THREADS) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E '$(SYNTHESIS_SUMMARY)' $(ECO_BUILD)/synth/synth.log
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
.PHONY: eco-synth

# Nets of the start design by function
$(ECO_BUILD)/patch/inputs.md5: eco/find_nets.py $(ECO_START)/eco.v $(ECO_BUILD)/views/$(SRAM).lib FORCE
	$(record_inputs)
$(ECO_BUILD)/patch/nets.tcl: $(ECO_BUILD)/patch/inputs.md5
	python3 eco/find_nets.py --netlist $(ECO_START)/eco.v --liberty $(ECO_LIBERTY) --liberty $(ECO_BUILD)/views/$(SRAM).lib \
	  --hold scan_en=0 --hold scan_mode=0 --output $@ > $(ECO_BUILD)/patch/find_nets.log 2>&1 || { tail -5 $(ECO_BUILD)/patch/find_nets.log; exit 1; }
	@tail -1 $(ECO_BUILD)/patch/find_nets.log

# Metal-only ECO
# The ECO stage starts from the release's final database and runs the edit script in its metal-only mode.
$(ECO_BUILD)/eco/inputs.md5: flow/eco.tcl eco/commit_applied.tcl flow/spare_cells.tcl tools/hooks/spare_ties.tcl flow/rules.tcl flow/settings.tcl constraints/func.sdc $(ECO_START)/eco.odb $(ECO_BUILD)/patch/nets.tcl FORCE
	$(record_inputs)
$(ECO_BUILD)/eco/eco.odb: $(ECO_BUILD)/eco/inputs.md5
	BUILD=$(ECO_BUILD) ECO_FROM=$(ECO_START)/eco.odb ECO_METAL_ONLY=1 ECO_EDITS=eco/commit_applied.tcl ECO_NETS=$(ECO_BUILD)/patch/nets.tcl \
	  $(LAYOUT) flow/eco.tcl > $(ECO_BUILD)/eco/eco.log 2>&1 || (grep '^eco:' $(ECO_BUILD)/eco/eco.log; tail -30 $(ECO_BUILD)/eco/eco.log; exit 1)
	@grep '^eco:' $(ECO_BUILD)/eco/eco.log
	CHECK_DEF=$(ECO_BUILD)/eco/eco.def BUILD=$(ECO_BUILD) $(LAYOUT) flow/check_rules.tcl > $(ECO_BUILD)/eco/rules.log 2>&1; \
	  status=$$?; grep check_rules $(ECO_BUILD)/eco/rules.log; test $$status -eq 0 || { rm -f $@; exit 1; }

endif
eco-layout: $(ECO_BUILD)/eco/eco.odb
.PHONY: eco-layout

# Equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: eco-layout eco-synth
	EQUIV_DESIGN=$(ECO_SOURCE)/design.json EQUIV_SYNTH=$(ECO_BUILD)/synth $(EQUIVALENCE) $(ECO_BUILD)/eco/eco.v build/eco-equiv $(THREADS)
.PHONY: eco-equiv

# GDS, views and checks of the ECO database
# The release's targets run on the ECO's build folder, whose final stage is also named eco.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/eco/eco.odb
ECO_SIGNOFF_OUT ?= build/signoff/dmr-eco
ECO_SPARES := SPARE_LIST=$(ECO_RELEASE)/spares/spares.csv SPARE_USED=$(ECO_BUILD)/eco/used_spares.csv
eco-gds: eco-layout
	$(ECO_MAKE) gds
eco-views: eco-gds
	$(ECO_MAKE) views
eco-checks: eco-views eco-source eco-synth
	$(ECO_MAKE) check-pins check-scan SCAN_TEST=$(ECO_BUILD)/scan-test
	$(ECO_MAKE) xcheck XCHECK=$(ECO_BUILD)/xcheck XCHECK_NETLIST=$(ECO_BUILD)/eco/eco.v DESIGN=$(ECO_SOURCE)/design.json
	$(ECO_MAKE) check-spares SPARE_DEF=$(ECO_BUILD)/eco/eco.def SPARE_ROUTED=1 $(ECO_SPARES)
	$(ECO_MAKE) check-spares-planted PLANT_SPARES=$(ECO_BUILD)/eco/eco.def PLANTED_SPARES=$(ECO_BUILD)/planted-spares $(ECO_SPARES)
	$(ECO_MAKE) check-rules-planted check-pins-planted
	$(ECO_MAKE) idle-power POWER_FLOW=$(ECO_BUILD) POWER_STAGE=eco POWER_BUILD=$(ECO_BUILD)/power POWER_TB=$(ECO_SOURCE)/tb
eco-signoff: eco-checks
	signoff run signoff/dmr_eco.toml -j $(THREADS) -D build=$(ECO_BUILD) -D release=$(ECO_RELEASE) --out $(ECO_SIGNOFF_OUT)
eco-handoff: eco-views eco-masks
	$(ECO_MAKE) handoff-set SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF=$(ECO_BUILD)/handoff-set HANDOFF_EXTRA=$(ECO_BUILD)/masks.txt $(ECO_SPARES)
.PHONY: eco-gds eco-views eco-checks eco-signoff eco-handoff

# Masks that differ from the release's
# The two GDS files are compared layer by layer, and any layer that differs is a mask to make again.
eco-masks: eco-gds
	python3 flow/compare_gds.py $(ECO_RELEASE)/gds/$(TOP).gds $(ECO_BUILD)/gds/$(TOP).gds > $(ECO_BUILD)/masks.txt.part
	@mv $(ECO_BUILD)/masks.txt.part $(ECO_BUILD)/masks.txt
	@grep -E 'CHANGED|layers changed' $(ECO_BUILD)/masks.txt
.PHONY: eco-masks

# Mutants of the change
# Each mutant of eco/mutants.tsv is applied to a copy of the patched sources and must fail one of the bench
# runs that exercise the bit, the register port and the resets. The unchanged copy must pass them all.
ECO_MUTANTS := $(ECO_BUILD)/mutants
ECO_MUTANT_RUNS := commit_applied regs resets
eco_bench = \
	rm -rf $(ECO_MUTANTS)/$(1) && mkdir -p $(ECO_MUTANTS)/$(1) && cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_MUTANTS)/$(1)/ && \
	$(if $(filter-out baseline,$(1)),python3 eco/mutate.py eco/mutants.tsv $(1) $(ECO_MUTANTS)/$(1) &&,) \
	{ printf -- "-D FUNCTIONAL\n-D UNIT_DELAY=\n+incdir+$(ECO_MUTANTS)/$(1)/tb\n"; \
	  printf -- '-v %s\n' $(GATE_CELL_MODELS)/primitives.v $(GATE_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf "$(ECO_MUTANTS)/$(1)/%s\n" $(SOURCES) tb/sram_model.sv tb/dmr_tb.sv; } > $(ECO_MUTANTS)/$(1)/files.f && \
	failed=""; for run in $(ECO_MUTANT_RUNS); do \
	  $(call simulate_pinned,$(ECO_MUTANTS)/$(1)/files.f,dmr_tb) +test=$$run > $(ECO_MUTANTS)/$(1)/$$run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(ECO_MUTANTS)/$(1)/$$run.log; then failed="$$failed $$run"; \
	  elif ! grep -q '^BENCH PASS' $(ECO_MUTANTS)/$(1)/$$run.log; then \
	    tail -3 $(ECO_MUTANTS)/$(1)/$$run.log; echo "eco_mutants: FAIL the $$run run of $(1) did not end"; exit 1; fi; \
	  test -n "$$failed" -a "$(1)" != baseline && break; \
	done
eco-mutants: eco-source
	@$(call eco_bench,baseline); test -z "$$failed" || { echo "eco_mutants: FAIL the unchanged copy fails$$failed"; exit 1; }; \
	  echo "eco_mutants: the unchanged copy passes $(ECO_MUTANT_RUNS)"
	@survivors=""; for name in $$(grep -v '^#' eco/mutants.tsv | cut -f1); do \
	  $(call eco_bench,$$name); \
	  if [ -n "$$failed" ]; then echo "eco_mutants: $$name caught by$$failed"; else echo "eco_mutants: $$name survives"; survivors="$$survivors $$name"; fi; \
	done; \
	test -z "$$survivors" || { echo "eco_mutants: FAIL survivors:$$survivors"; exit 1; }; \
	echo "eco_mutants: PASS, every mutant of eco/mutants.tsv caught"
.PHONY: eco-mutants

# Timing of the paths through the change, at ss and ff, with the ECO's sign-off parasitics
eco-paths:
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  BUILD=$(ECO_BUILD) NEW_PATHS_CORNER=$$corner SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SPARE_USED=$(ECO_BUILD)/eco/used_spares.csv \
	    openroad -no_splash -exit eco/new_paths.tcl > $(ECO_BUILD)/new_paths_$$corner.log 2>&1; status=$$?; \
	  grep '^new_paths:' $(ECO_BUILD)/new_paths_$$corner.log; \
	  test $$status -eq 0 || { tail -5 $(ECO_BUILD)/new_paths_$$corner.log; exit 1; }; \
	done
.PHONY: eco-paths

# Pending commit check
# The bench runs that exercise the bit run with eco/pending_check.sv bound into frame control, which fails
# a run wherever a commit is pending with no shadow load armed.
# INVARIANT_MUTANT names a mutant of eco/mutants.tsv to apply first; eco-invariant-mutant shows the check
# failing on pending_kept_at_load, which leaves the mark set after its load.
INVARIANT_MUTANT ?=
eco-invariant: eco-source
	@rm -rf $(ECO_MUTANTS)/invariant && mkdir -p $(ECO_MUTANTS)/invariant && cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_MUTANTS)/invariant/
	@$(if $(INVARIANT_MUTANT),python3 eco/mutate.py eco/mutants.tsv $(INVARIANT_MUTANT) $(ECO_MUTANTS)/invariant,true)
	@{ printf -- "-D FUNCTIONAL\n-D UNIT_DELAY=\n+incdir+$(ECO_MUTANTS)/invariant/tb\n"; \
	  printf -- '-v %s\n' $(GATE_CELL_MODELS)/primitives.v $(GATE_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf "$(ECO_MUTANTS)/invariant/%s\n" $(SOURCES) tb/sram_model.sv tb/dmr_tb.sv; echo eco/pending_check.sv; } > $(ECO_MUTANTS)/invariant/files.f
	@for run in $(ECO_MUTANT_RUNS); do \
	  $(call simulate_pinned,$(ECO_MUTANTS)/invariant/files.f,dmr_tb) +test=$$run > $(ECO_MUTANTS)/invariant/$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(ECO_MUTANTS)/invariant/$$run.log && ! grep -q 'PENDING FAIL' $(ECO_MUTANTS)/invariant/$$run.log \
	    && grep -q '^PENDING [1-9][0-9]* clk edges checked' $(ECO_MUTANTS)/invariant/$$run.log \
	    || { grep -m 3 'PENDING\|BENCH\|rror' $(ECO_MUTANTS)/invariant/$$run.log; echo "eco_invariant: FAIL in the $$run run"; exit 1; }; \
	  echo "eco_invariant: $$run run, $$(sed -n 's/^PENDING \([0-9]*\) clk edges checked/\1/p' $(ECO_MUTANTS)/invariant/$$run.log) clk edges, no commit pending without a load armed"; \
	done
	@echo "eco_invariant: PASS"
.PHONY: eco-invariant
eco-invariant-mutant:
	@if $(MAKE) --no-print-directory eco-invariant INVARIANT_MUTANT=pending_kept_at_load; then \
	  echo "eco_invariant: FAIL the check passed pending_kept_at_load"; exit 1; fi
	@grep -q 'PENDING FAIL' $(ECO_MUTANTS)/invariant/commit_applied.log \
	  || { echo "eco_invariant: FAIL pending_kept_at_load failed for another reason than the check"; exit 1; }
	@echo "eco_invariant: pending_kept_at_load fails the check, as it must"
.PHONY: eco-invariant-mutant

