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

# Register port across a core reset, whole block

AXI_TOP_BUILD ?= build/axi-top
AXI_TOP_RTL ?= rtl
AXI_TOP_PERIODS := 11.111 13.333
AXI_TOP_PLUSARGS := +verilator+rand+reset+2 +verilator+seed+5
AXI_TOP_CASES := 144
AXI_TOP_PORT_CASES := 288
AXI_TOP_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
AXI_TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# Build the bench on one RTL folder and run it at each period: work folder, RTL folder, extra plusargs
# A run passes when Verilator exits 0, no line reports an error and the last line above Verilator's own
# report is BENCH PASS. failed counts the runs that did not pass.
axi_top_run = \
	rm -rf $(1)/obj && mkdir -p $(1) && \
	echo "axi_top: building on $(2) in $(1)" && \
	$(AXI_TOP_VERILATOR) --build-jobs $(THREADS) --top-module dmr_top_reset_tb -Mdir $(1)/obj -o bench \
	  $(patsubst rtl/%,$(2)/%,$(SOURCES)) tb/sram_model.sv -v $(AXI_TOP_CELLS)/primitives.v \
	  -v $(AXI_TOP_CELLS)/sky130_fd_sc_hd.v tests/axi/dmr_top_reset_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "axi_top: build failed, log $(1)/build.log"; exit 1; }; \
	failed=0; \
	for period in $(AXI_TOP_PERIODS); do \
	  log=$(1)/run_$$period.log; \
	  $(1)/obj/bench $(AXI_TOP_PLUSARGS) $(3) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	  count=$$(grep '^top_reset: [0-9]* passed' $$log | awk '{ sub(/^top_reset: /, ""); printf "%s%s", (NR > 1 ? ", " : ""), $$0 }'); \
	  wall=$$(grep -o 'walltime [0-9.]* s' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e '^BENCH FAIL' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "axi_top: clk $$period ns: $${count:-no count}, exit $$status, $${wall:-no walltime}, $$verdict, log $$log"; \
	done

axi-top-check:
	@$(call axi_top_run,$(AXI_TOP_BUILD),$(AXI_TOP_RTL)); \
	for period in $(AXI_TOP_PERIODS); do \
	  log=$(AXI_TOP_BUILD)/run_$$period.log; \
	  grep -q -x 'top_reset: $(AXI_TOP_CASES) passed, 0 failed' $$log \
	    && grep -q -x 'top_reset: $(AXI_TOP_PORT_CASES) passed, 0 failed after a port reset' $$log \
	    || { echo "axi_top: clk $$period ns: not all of $(AXI_TOP_CASES) and $(AXI_TOP_PORT_CASES) cases passed"; \
	         failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ] || { echo "axi-top-check: FAIL"; exit 1; }; \
	echo "axi-top-check: PASS"

# Whole-block sweep on the release 1.x clear
# The target passes only if the bench ends with BENCH FAIL at both periods, with failing cases of the first
# sweep after the mid edge. It replaces the line of axi-reset-check-plant.
AXI_TOP_PLANT := $(AXI_TOP_BUILD)/plant
axi-top-check-plant:
	@rm -rf $(AXI_TOP_PLANT) && mkdir -p $(AXI_TOP_PLANT) && cp -r rtl $(AXI_TOP_PLANT)/
	@test "$$(grep -c -F '$(AXI_PLANT_FROM)' $(AXI_TOP_PLANT)/rtl/dmr_regs.sv)" = 1 \
	  || { echo "axi-top-check-plant: FAIL the line to replace is not in rtl/dmr_regs.sv exactly once"; exit 1; }
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(old, new))' \
	  $(AXI_TOP_PLANT)/rtl/dmr_regs.sv '$(AXI_PLANT_FROM)' '$(AXI_PLANT_TO)'
	@! grep -q -F '$(AXI_PLANT_FROM)' $(AXI_TOP_PLANT)/rtl/dmr_regs.sv && grep -q -F '$(AXI_PLANT_TO)' $(AXI_TOP_PLANT)/rtl/dmr_regs.sv \
	  || { echo "axi-top-check-plant: FAIL the line was not replaced"; exit 1; }
	@$(call axi_top_run,$(AXI_TOP_PLANT),$(AXI_TOP_PLANT)/rtl); \
	shown=0; \
	for period in $(AXI_TOP_PERIODS); do \
	  log=$(AXI_TOP_PLANT)/run_$$period.log; \
	  mid=$$(grep '^top_reset: .* after the mid edge .*, FAIL$$' $$log | grep -c -v -F ' released '); \
	  [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -1)" = "BENCH FAIL" ] && [ $$mid -gt 0 ] && shown=$$((shown + 1)); \
	done; \
	if [ $$failed -eq 2 ] && [ $$shown -eq 2 ]; then \
	  echo "axi-top-check-plant: PASS, the bench fails the release 1.x clear at both periods"; \
	else \
	  echo "axi-top-check-plant: FAIL, the bench did not fail the release 1.x clear at both periods"; exit 1; \
	fi

# Whole-block sweep on phase_seen without its hold in the port's reset
# A copy of dmr_regs.sv lets phase_seen hold phase_toggle's reset value, so first_half is low in the first clk
# cycle after the port's reset ends. The RTL's assertion on first_half fires there on every release of
# axi_rst_n, the first time on the bench's own release before any case, so the runs raise Verilator's error
# limit to go on. The target passes only if the bench ends with BENCH FAIL at both periods, with failing cases
# after a port reset (their lines hold "released") and none in the first sweep.
AXI_PHASE_PLANT := $(AXI_TOP_BUILD)/phase-plant
AXI_PHASE_FROM := phase_seen <= phase_toggle | ~axi_reset_n;
AXI_PHASE_TO := phase_seen <= phase_toggle;
AXI_PHASE_PLUSARGS := +verilator+error+limit+100000
axi-top-check-phase-plant:
	@rm -rf $(AXI_PHASE_PLANT) && mkdir -p $(AXI_PHASE_PLANT) && cp -r rtl $(AXI_PHASE_PLANT)/
	@test "$$(grep -c -F '$(AXI_PHASE_FROM)' $(AXI_PHASE_PLANT)/rtl/dmr_regs.sv)" = 1 \
	  || { echo "axi-top-check-phase-plant: FAIL the line to replace is not in rtl/dmr_regs.sv exactly once"; exit 1; }
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(old, new))' \
	  $(AXI_PHASE_PLANT)/rtl/dmr_regs.sv '$(AXI_PHASE_FROM)' '$(AXI_PHASE_TO)'
	@! grep -q -F '$(AXI_PHASE_FROM)' $(AXI_PHASE_PLANT)/rtl/dmr_regs.sv \
	  && test "$$(grep -c -F '$(AXI_PHASE_TO)' $(AXI_PHASE_PLANT)/rtl/dmr_regs.sv)" = 1 \
	  || { echo "axi-top-check-phase-plant: FAIL the line was not replaced"; exit 1; }
	@$(call axi_top_run,$(AXI_PHASE_PLANT),$(AXI_PHASE_PLANT)/rtl,$(AXI_PHASE_PLUSARGS)); \
	shown=0; \
	for period in $(AXI_TOP_PERIODS); do \
	  log=$(AXI_PHASE_PLANT)/run_$$period.log; \
	  port=$$(grep '^top_reset: .*, FAIL$$' $$log | grep -c -F ' released '); \
	  first=$$(grep '^top_reset: .*, FAIL$$' $$log | grep -c -v -F ' released '); \
	  asserted=$$(grep -c 'first_half does not follow axi_clk' $$log); \
	  echo "axi_top: clk $$period ns: $$port cases fail after a port reset, $$first in the first sweep, assertion fired $$asserted times"; \
	  [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -1)" = "BENCH FAIL" ] && [ $$port -gt 0 ] && [ $$first -eq 0 ] \
	    && shown=$$((shown + 1)); \
	done; \
	if [ $$failed -eq 2 ] && [ $$shown -eq 2 ]; then \
	  echo "axi-top-check-phase-plant: PASS, the bench fails phase_seen without its hold at both periods"; \
	else \
	  echo "axi-top-check-phase-plant: FAIL, the bench did not fail phase_seen without its hold at both periods"; exit 1; \
	fi

.PHONY: axi-top-check axi-top-check-plant axi-top-check-phase-plant
