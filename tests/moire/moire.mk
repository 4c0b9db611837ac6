# Moire count test

MOIRE_BUILD ?= build/moire
MOIRE_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MOIRE_SOURCES := dmr_reset_sync.sv dmr_clock_gate.sv dmr_regs.sv dmr_moire.sv

# Run the bench on the sources of one RTL folder: work folder, RTL folder
# The status line gives the simulator's exit and whether the log ends in PASS.
moire_run = \
	{ printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=\n'; \
	  printf -- '-v %s\n' $(MOIRE_CELL_MODELS)/primitives.v $(MOIRE_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf '$(2)/%s\n' $(MOIRE_SOURCES); \
	  printf '%s\n' tests/moire/dmr_moire_tb.sv; } > $(1)/files.f && \
	start=$$SECONDS; \
	$(call simulate_pinned,$(1)/files.f,dmr_moire_tb) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep '^moire_check:' $(1)/run.log; \
	echo "moire_check: simulator exit $$status after $$((SECONDS - start)) s, log $(1)/run.log"

moire-check:
	@mkdir -p $(MOIRE_BUILD)
	@$(call moire_run,$(MOIRE_BUILD),rtl); \
	[ $$status -eq 0 ] && grep -q '^moire_check: PASS$$' $(MOIRE_BUILD)/run.log \
	  || { echo "moire-check: FAIL"; exit 1; }; \
	echo "moire-check: PASS"

# Bench on a counter cut to 14 bits
# A copy of rtl/ gets tests/moire/counter_cut.patch, and the target passes only if the bench fails there
# with its own FAIL line and a non-zero exit, so a run that does not build is not taken as a detection.
MOIRE_MUTANT := $(MOIRE_BUILD)/mutant
moire-check-mutant:
	@rm -rf $(MOIRE_MUTANT) && mkdir -p $(MOIRE_MUTANT) && cp -r rtl $(MOIRE_MUTANT)/
	@patch -s -p1 -d $(MOIRE_MUTANT) < tests/moire/counter_cut.patch || { echo "moire-check-mutant: FAIL the patch does not apply"; exit 1; }
	@echo "moire_check: running on $(MOIRE_MUTANT)/rtl with tests/moire/counter_cut.patch"
	@$(call moire_run,$(MOIRE_MUTANT),$(MOIRE_MUTANT)/rtl); \
	if [ $$status -ne 0 ] && grep -q '^moire_check: FAIL' $(MOIRE_MUTANT)/run.log && ! grep -q '^moire_check: PASS' $(MOIRE_MUTANT)/run.log; then \
	  echo "moire-check-mutant: PASS, the bench fails on the 14-bit counter"; \
	else \
	  echo "moire-check-mutant: FAIL, the bench did not fail cleanly on the 14-bit counter"; exit 1; \
	fi

.PHONY: moire-check moire-check-mutant
