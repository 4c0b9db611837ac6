# Idle power against the sustained workload

POWER_BUILD ?= build/power/$(CLK_PERIOD_NS)ns
POWER_FLOW ?= $(or $(BUILD),build/flow)
POWER_JOBS ?= 2
POWER_WINDOWS := workload bypass hold
POWER_MAKEFILE := $(firstword $(MAKEFILE_LIST))
POWER_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
POWER_TB ?= tb
POWER_BENCH := $(wildcard $(POWER_TB)/*.sv $(POWER_TB)/*.svh) tests/power/dmr_power_tb.sv

# Pick the layout
# The final stage is taken when the flow has one newer than its placement, else the routed design, else the
# placed one. The flow's files are only read here, never made, because the flow folder belongs to its own runs.
ifndef POWER_STAGE
POWER_STAGE := $(shell for stage in eco route; do test -f $(POWER_FLOW)/$$stage/$$stage.v -a $(POWER_FLOW)/$$stage/$$stage.odb -nt $(POWER_FLOW)/place/place.odb && { echo $$stage; exit; }; done; echo place)
endif
POWER_WORK := $(POWER_BUILD)/$(POWER_STAGE)
POWER_LAYOUT := $(POWER_WORK)/layout

# Compare the windows
# The windows are taken side by side in POWER_JOBS jobs. The workload's takes longest, and the two idle
# windows together take about as long, so two jobs are enough.
.PHONY: idle-power power-copy
idle-power:
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) -j $(POWER_JOBS) POWER_STAGE=$(POWER_STAGE) $(POWER_WINDOWS:%=$(POWER_WORK)/%/power.json)
	@tclsh tests/power/power_table.tcl $(POWER_WORK) $(POWER_STAGE) > $(POWER_WORK)/idle_power.txt; status=$$?; \
	  cat $(POWER_WORK)/idle_power.txt; exit $$status

# Copy the layout
# A copy changes only when the flow's file does, so later steps run again only then.
$(POWER_LAYOUT).odb $(POWER_LAYOUT).v: power-copy
	@true
power-copy:
	@mkdir -p $(POWER_WORK)
	@for kind in odb v; do \
	  source=$(POWER_FLOW)/$(POWER_STAGE)/$(POWER_STAGE).$$kind; \
	  test -f $$source || { echo "power: FAIL $$source is missing"; exit 1; }; \
	  cmp -s $$source $(POWER_LAYOUT).$$kind || cp $$source $(POWER_LAYOUT).$$kind; \
	done
	@echo "power: layout of stage $(POWER_STAGE) from $(POWER_FLOW)"

# List the gate-level sources
$(POWER_WORK)/files.f: $(POWER_LAYOUT).v tests/power/power.mk
	@printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=\n+incdir+$(POWER_TB)\n' > $@
	@printf -- '-v %s\n' $(POWER_CELL_MODELS)/primitives.v $(POWER_CELL_MODELS)/sky130_fd_sc_hd.v >> $@
	@printf '%s\n' $(POWER_TB)/sram_model.sv $(POWER_LAYOUT).v $(POWER_TB)/dmr_tb.sv tests/power/dmr_power_tb.sv >> $@

# Time the windows
# A first run of each bench test without a dump gives the times that the bench prints around its windows.
$(POWER_WORK)/times/%.log: $(POWER_WORK)/files.f $(POWER_LAYOUT).v $(POWER_BENCH)
	@mkdir -p $(dir $@)
	@echo "power: timing the $* run on the $(POWER_STAGE) netlist"
	@$(call simulate,$<,dmr_power_tb) +period_ns=$(CLK_PERIOD_NS) +test=$* > $@.part 2>&1 || { tail -20 $@.part; echo "power: FAIL the $* run"; exit 1; }
	@grep -q '^BENCH PASS' $@.part && ! grep -q 'BENCH FAIL' $@.part || { tail -20 $@.part; echo "power: FAIL the $* run"; exit 1; }
	@mv $@.part $@

# Name the windows: window, bench test, the bench's figures for its start and end, and their times in ns
$(POWER_WORK)/windows.txt: $(POWER_WORK)/times/workload.log $(POWER_WORK)/times/idle.log
	@printf '%s\n' 'workload workload workload_start_ns workload_end_ns' 'bypass idle idle_bypass_start_ns idle_bypass_end_ns' \
	  'hold idle idle_hold_start_ns idle_end_ns' > $@.names
	@awk 'FILENAME ~ /names$$/ { line[++count] = $$0; first[count] = $$3; last[count] = $$4; next } \
	  $$1 == "FIGURE" { time[$$2] = $$3 } \
	  END { \
	    for (i = 1; i <= count; i++) { \
	      if (!(first[i] in time) || !(last[i] in time)) { print "power: FAIL no FIGURE " first[i] " or " last[i] > "/dev/stderr"; exit 1 } \
	      print line[i], time[first[i]], time[last[i]] } }' $@.names $^ > $@.part
	@rm -f $@.names
	@mv $@.part $@
	@awk '{ print "power: window " $$1 " of the " $$2 " run from " $$5 " ns to " $$6 " ns" }' $@

# Dump each window
# The dump ends with the values that $dumpoff writes, which would count as one more transition of every
# net, so the file is cut at $dumpoff and its last timestamp is the end of the window.
$(POWER_WINDOWS:%=$(POWER_WORK)/%/dump.vcd): $(POWER_WORK)/%/dump.vcd: $(POWER_WORK)/windows.txt $(POWER_WORK)/files.f
	@mkdir -p $(dir $@)
	@set -- $$(awk '$$1 == "$*" { print $$2, $$3, $$4, $$5, $$6 }' $<) && test $$# -eq 5 || { echo "power: FAIL no window $*"; exit 1; }; \
	  echo "power: dumping $* from the $$1 run, $$4 ns to $$5 ns"; \
	  $(call simulate,$(POWER_WORK)/files.f,dmr_power_tb) +period_ns=$(CLK_PERIOD_NS) +test=$$1 +dump_file=$@.part +dump_from_ns=$$4 +dump_to_ns=$$5 \
	    > $(dir $@)simulation.log 2>&1 || { tail -20 $(dir $@)simulation.log; echo "power: FAIL the $$1 run"; exit 1; }; \
	  grep -q "^FIGURE $$2 $$4\$$" $(dir $@)simulation.log && grep -q "^FIGURE $$3 $$5\$$" $(dir $@)simulation.log \
	    || { echo "power: FAIL the $$1 run printed other times for the window $*"; exit 1; }
	@grep -q '^BENCH PASS' $(dir $@)simulation.log && ! grep -q 'BENCH FAIL' $(dir $@)simulation.log \
	  || { tail -20 $(dir $@)simulation.log; echo "power: FAIL the bench run of $*"; exit 1; }
	@offset=$$(grep -b -m 1 '^\$$dumpoff' $@.part | cut -d: -f1); \
	  test -n "$$offset" || { echo "power: FAIL the dump of $* never stopped"; exit 1; }; \
	  truncate -s $$offset $@.part
	@tail -n 1 $@.part | grep -q '^#' || { echo "power: FAIL the dump of $* does not end on a timestamp"; exit 1; }
	@mv $@.part $@

# Take the power of each window
# The power step writes a copy of the dump with the pins declared, which is removed whatever the outcome.
$(POWER_WINDOWS:%=$(POWER_WORK)/%/power.json): $(POWER_WORK)/%/power.json: $(POWER_WORK)/%/dump.vcd $(POWER_LAYOUT).odb tests/power/power.tcl constraints/func.sdc flow/settings.tcl \
  tests/power/breakdown.tcl flow/rules.tcl
	@rm -f $(dir $@)power.json $(dir $@)macros.json $(dir $@)annotation.rpt $(dir $@)breakdown.tsv
	@BUILD=$(POWER_FLOW) POWER_WINDOW=$* POWER_LAYOUT=$(POWER_LAYOUT).odb POWER_VCD=$< POWER_REPORTS=$(dir $@) \
	  $(LAYOUT) tests/power/power.tcl > $(dir $@)power.log 2>&1; status=$$?; \
	  rm -f $(dir $@)pins.vcd; \
	  test $$status -eq 0 || { tail -20 $(dir $@)power.log; echo "power: FAIL the power of $*"; exit 1; }
	@grep -E '^(power|breakdown):' $(dir $@)power.log

# Print the breakdowns side by side
.PHONY: power-breakdown
power-breakdown:
	@test -d $(POWER_WORK) || { echo "breakdown: FAIL no power reports in $(POWER_WORK)"; exit 1; }
	@tclsh tests/power/breakdown_table.tcl $(POWER_WORK) > $(POWER_WORK)/breakdown.txt; status=$$?; \
	  cat $(POWER_WORK)/breakdown.txt; exit $$status

# Drop the dumps once their power is taken
.INTERMEDIATE: $(POWER_WINDOWS:%=$(POWER_WORK)/%/dump.vcd)
