# Register port across a core reset

AXI_BUILD ?= build/axi
AXI_SOURCES := dmr_reset_sync.sv dmr_clock_gate.sv dmr_regs.sv

# Run the sweep on the sources of one RTL folder: work folder, RTL folder
# The status line gives the simulator's exit and the time taken.
axi_run = \
	{ printf '$(2)/%s\n' $(AXI_SOURCES); \
	  printf '%s\n' tests/equiv/gate_model.sv tests/axi/dmr_axi_reset_tb.sv; } > $(1)/files.f && \
	start=$$SECONDS; \
	$(call simulate_pinned,$(1)/files.f,dmr_axi_reset_tb) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep '^axi_reset:' $(1)/run.log; \
	echo "axi_reset: simulator exit $$status after $$((SECONDS - start)) s, log $(1)/run.log"

axi-reset-check:
	@mkdir -p $(AXI_BUILD)
	@$(call axi_run,$(AXI_BUILD),rtl); \
	[ $$status -eq 0 ] && [ "$$(grep '^axi_reset:' $(AXI_BUILD)/run.log | tail -1)" = "axi_reset: PASS" ] \
	  && grep -q '^axi_reset: 72 passed, 0 failed$$' $(AXI_BUILD)/run.log \
	  || { echo "axi-reset-check: FAIL"; exit 1; }; \
	echo "axi-reset-check: PASS"

# Sweep on the release 1.x clear
# A copy of dmr_regs.sv clears core_open at once at any time in the core reset. The target passes only if the
# sweep fails there with its own FAIL line and a non-zero exit, and fails in a case after the mid clk edge.
AXI_PLANT := $(AXI_BUILD)/plant
AXI_PLANT_FROM := assign core_clear_n = core_reset_n | ~first_half;
AXI_PLANT_TO := assign core_clear_n = core_reset_n;
axi-reset-check-plant:
	@rm -rf $(AXI_PLANT) && mkdir -p $(AXI_PLANT)/rtl
	@cp $(addprefix rtl/,$(AXI_SOURCES)) $(AXI_PLANT)/rtl/
	@test "$$(grep -c -F '$(AXI_PLANT_FROM)' $(AXI_PLANT)/rtl/dmr_regs.sv)" = 1 \
	  || { echo "axi-reset-check-plant: FAIL the line to replace is not in rtl/dmr_regs.sv exactly once"; exit 1; }
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(old, new))' \
	  $(AXI_PLANT)/rtl/dmr_regs.sv '$(AXI_PLANT_FROM)' '$(AXI_PLANT_TO)'
	@! grep -q -F '$(AXI_PLANT_FROM)' $(AXI_PLANT)/rtl/dmr_regs.sv && grep -q -F '$(AXI_PLANT_TO)' $(AXI_PLANT)/rtl/dmr_regs.sv \
	  || { echo "axi-reset-check-plant: FAIL the line was not replaced"; exit 1; }
	@echo "axi_reset: running on $(AXI_PLANT)/rtl with '$(AXI_PLANT_TO)'"
	@$(call axi_run,$(AXI_PLANT),$(AXI_PLANT)/rtl); \
	mid=$$(grep -c '^axi_reset: .* after the mid edge: .*, FAIL$$' $(AXI_PLANT)/run.log); \
	coincident=$$(grep -c '^axi_reset: .* after the coincident edge: .*, FAIL$$' $(AXI_PLANT)/run.log); \
	if [ $$status -ne 0 ] && [ "$$(grep '^axi_reset:' $(AXI_PLANT)/run.log | tail -1)" = "axi_reset: FAIL" ] && [ $$mid -gt 0 ]; then \
	  echo "axi-reset-check-plant: PASS, the sweep fails $$mid cases after the mid edge and $$coincident after the coincident edge"; \
	else \
	  echo "axi-reset-check-plant: FAIL, the sweep did not fail after the mid edge (exit $$status, $$mid cases)"; exit 1; \
	fi

.PHONY: axi-reset-check axi-reset-check-plant
