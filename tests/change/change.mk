# Differential simulation against an earlier commit's RTL
# change-sim compares with release 1.1 (commit b975405), gating-sim with commit a84e7d5, the RTL of release 2.0
# before its clock gate changes.

CHANGE_SIM_BUILD ?= build/change-sim
CHANGE_SIM_REFERENCE ?= b975405
CHANGE_SIM_SEEDS ?= 1 2 3 4 5 6
CHANGE_SIM_FRAMES ?= 60
CHANGE_SIM_DESIGN ?= design.json
CHANGE_SIM_NAME ?= change-sim
CHANGE_SIM_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHANGE_SIM_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHANGE_SIM_DESIGN) 2>/dev/null)

# Export the reference RTL with its module and package names prefixed, so that both designs build together
# The reference's own design.json gives its file list.
change_sim_reference = \
	rm -rf $(1)/reference && mkdir -p $(1)/reference && \
	git archive $(CHANGE_SIM_REFERENCE) rtl design.json | tar -x -C $(1)/reference && \
	sed -i -E 's/\<dmr_/ref_dmr_/g' $(1)/reference/rtl/*.sv && \
	! grep -n -E '^\s*(module|package|interface)\s+dmr_' $(1)/reference/rtl/*.sv && \
	echo "$(CHANGE_SIM_NAME): reference RTL from commit $(CHANGE_SIM_REFERENCE) in $(1)/reference/rtl"

# Run the bench for every seed: work folder, RTL folder
# Each run's status line gives the simulator's exit and whether its log ends in PASS. The bench's own FAIL line
# sets failed_with_line, so that the mutant target can tell a detection from a build error.
change_sim_run = \
	{ printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=\n'; \
	  printf -- '-v %s\n' $(CHANGE_SIM_CELL_MODELS)/primitives.v $(CHANGE_SIM_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf '$(2)/%s\n' $(notdir $(CHANGE_SIM_SOURCES)); \
	  python3 -c 'import json,sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(1)/reference/design.json $(1)/reference; \
	  printf '%s\n' tb/sram_model.sv tests/change/change_tb.sv; } > $(1)/files.f && \
	passed=0; failed=0; failed_with_line=0; \
	for seed in $(CHANGE_SIM_SEEDS); do \
	  log=$(1)/run_seed$$seed.log; start=$$SECONDS; \
	  $(call simulate_pinned,$(1)/files.f,change_tb) +seed=$$seed +frames=$(CHANGE_SIM_FRAMES) +reference=$(CHANGE_SIM_REFERENCE) > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^change_sim: ([0-9]+ |reference|the first|reads|register port|resets|irregular|frames|first|  |MISMATCH|FAIL|PASS|shortfall)' $$log; \
	  echo "$(CHANGE_SIM_NAME): seed $$seed, simulator exit $$status after $$((SECONDS - start)) s, log $$log"; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^change_sim:' $$log | tail -1)" = "change_sim: PASS" ] && \
	    ! grep -q '^change_sim: FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    if [ $$status -ne 0 ] && grep -q '^change_sim: FAIL' $$log && ! grep -q '^change_sim: PASS' $$log; then \
	      failed_with_line=$$((failed_with_line + 1)); \
	    fi; \
	  fi; \
	done

change-sim:
	@mkdir -p $(CHANGE_SIM_BUILD)
	@$(call change_sim_reference,$(CHANGE_SIM_BUILD))
	@$(call change_sim_run,$(CHANGE_SIM_BUILD),rtl); \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	  echo "$(CHANGE_SIM_NAME): PASS, $$passed seeds against $(CHANGE_SIM_REFERENCE)"; \
	else \
	  echo "$(CHANGE_SIM_NAME): FAIL, $$failed of $$((passed + failed)) seeds against $(CHANGE_SIM_REFERENCE)"; exit 1; \
	fi

# Bench on a planted change
# A copy of rtl/ gets CHANGE_SIM_PATCH, by default tests/change/planted.patch, which starts the timing ring's read
# pointer one entry late. The target passes only if every seed fails there with the bench's own FAIL line and a
# non-zero exit, so a run that does not build is not taken as a detection. A mutant that only some frames show,
# such as a survivor of the sign-off's mutation check, is run with CHANGE_SIM_DETECT=any: one seed must fail with
# the bench's FAIL line, and no seed may fail without it.
CHANGE_SIM_PATCH ?= tests/change/planted.patch
CHANGE_SIM_DETECT ?= every
CHANGE_SIM_MUTANT := $(CHANGE_SIM_BUILD)/mutant
change-sim-mutant:
	@mkdir -p $(CHANGE_SIM_BUILD)
	@rm -rf $(CHANGE_SIM_MUTANT) && mkdir -p $(CHANGE_SIM_MUTANT) && cp -r rtl $(CHANGE_SIM_MUTANT)/
	@patch -s -p1 -d $(CHANGE_SIM_MUTANT) < $(CHANGE_SIM_PATCH) || { echo "$(CHANGE_SIM_NAME)-mutant: FAIL the patch does not apply"; exit 1; }
	@echo "$(CHANGE_SIM_NAME)-mutant: running on $(CHANGE_SIM_MUTANT)/rtl with $(CHANGE_SIM_PATCH)"
	@$(call change_sim_reference,$(CHANGE_SIM_MUTANT))
	@$(call change_sim_run,$(CHANGE_SIM_MUTANT),$(CHANGE_SIM_MUTANT)/rtl); \
	case "$(CHANGE_SIM_DETECT)" in \
	  every) [ $$passed -eq 0 ] ;; \
	  any) true ;; \
	  *) echo "$(CHANGE_SIM_NAME)-mutant: FAIL CHANGE_SIM_DETECT must be every or any"; false ;; \
	esac && [ $$failed_with_line -eq $$failed ] && [ $$failed -gt 0 ] \
	  && echo "$(CHANGE_SIM_NAME)-mutant: PASS, the bench fails on $(CHANGE_SIM_PATCH) with $$failed of $$((passed + failed)) seeds" \
	  || { echo "$(CHANGE_SIM_NAME)-mutant: FAIL, the bench did not fail as CHANGE_SIM_DETECT=$(CHANGE_SIM_DETECT) asks on $(CHANGE_SIM_PATCH) ($$passed passed, $$failed_with_line of $$failed failed with the bench's FAIL line)"; exit 1; }

# The same test against the RTL before release 2.0's clock gate changes
# Commit a84e7d5 has release 2.0's function without the classifier window gates and the SRAM port gates, which
# must not change any output in any cycle. gating-sim-mutant runs the planted read pointer, or CHANGE_SIM_PATCH,
# against that reference.
GATING_SIM_REFERENCE ?= a84e7d5
GATING_SIM_BUILD ?= build/gating-sim
gating-sim:
	@$(MAKE) --no-print-directory change-sim CHANGE_SIM_REFERENCE=$(GATING_SIM_REFERENCE) CHANGE_SIM_BUILD=$(GATING_SIM_BUILD) \
	  CHANGE_SIM_NAME=gating-sim
gating-sim-mutant:
	@$(MAKE) --no-print-directory change-sim-mutant CHANGE_SIM_REFERENCE=$(GATING_SIM_REFERENCE) CHANGE_SIM_BUILD=$(GATING_SIM_BUILD) \
	  CHANGE_SIM_NAME=gating-sim

.PHONY: change-sim change-sim-mutant gating-sim gating-sim-mutant
