# Candidate bench for release 2.0
# tb/candidate.patch adds runs and checks to the design's own bench. bench-candidate judges the bench that the
# patch makes, alone, in a copy of the checkout: the extra bench is taken out of the copy's sign-off
# configuration, as a release leaves it out of the mutation check.

CANDIDATE_DIR ?= build/bench-candidate
CANDIDATE_PATCH ?= tb/candidate.patch
CANDIDATE_SOURCE := $(CANDIDATE_DIR)/source
CANDIDATE_RELEASE_BUILD ?= $(CURDIR)/$(BUILD)
CANDIDATE_JOBS ?= 6
CANDIDATE_PERIODS := 11.111 13.333
CANDIDATE_CONFIGS := dmr_90:dmr-90 dmr:dmr
CANDIDATE_FUNCTION_CHECKS ?= design,bench,coverage,mutants
CANDIDATE_GATE_CHECKS ?= gatesim

# Survivors of the release draw that the candidate is meant to show, each with the run that must fail on it
CANDIDATE_SURVIVORS := first_half_inverted:port_resets period_bit11_stuck0:gaps rest_fraction_bit1:images

# The bench is built as the whole-block reset bench of tests/axi is
CANDIDATE_VERILATOR := $(AXI_TOP_VERILATOR)
CANDIDATE_CELLS := $(AXI_TOP_CELLS)

# Copy the checkout, apply the patch and drop the extra bench
# The copy takes the files that git tracks, as they stand in the working tree.
bench-candidate-source:
	@test -f $(CANDIDATE_PATCH) || { echo "bench-candidate: FAIL $(CANDIDATE_PATCH) is missing"; exit 1; }
	@rm -rf $(CANDIDATE_DIR) && mkdir -p $(CANDIDATE_SOURCE)
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(CANDIDATE_SOURCE)
	@echo "bench-candidate: copied the checkout ($$(git rev-parse --short HEAD)) to $(CANDIDATE_SOURCE)"
	@patch -s -p1 -d $(CANDIDATE_SOURCE) --forward --no-backup-if-mismatch < $(CANDIDATE_PATCH) \
	  || { echo "bench-candidate: FAIL $(CANDIDATE_PATCH) does not apply"; exit 1; }
	@echo "bench-candidate: applied $(CANDIDATE_PATCH), sha256 $$(sha256sum $(CANDIDATE_PATCH) | cut -c1-64)"
	@python3 tests/candidate/drop_extra_bench.py $(CANDIDATE_SOURCE)/signoff/dmr.block.toml
	@echo "bench-candidate: runs of the candidate: $$(python3 -c 'import json,sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(CANDIDATE_SOURCE)/design.json)"

# Build the candidate on one RTL folder: work folder, RTL folder
candidate_build = \
	rm -rf $(1)/obj && mkdir -p $(1) && \
	echo "bench-candidate: building the bench on $(2) in $(1)" && \
	$(CANDIDATE_VERILATOR) --build-jobs $(CANDIDATE_JOBS) --top-module dmr_tb -Mdir $(1)/obj -o bench \
	  -I$(CANDIDATE_SOURCE)/tb $(patsubst rtl/%,$(2)/%,$(SOURCES)) $(CANDIDATE_SOURCE)/tb/sram_model.sv \
	  -v $(CANDIDATE_CELLS)/primitives.v -v $(CANDIDATE_CELLS)/sky130_fd_sc_hd.v \
	  $(CANDIDATE_SOURCE)/tb/dmr_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "bench-candidate: FAIL build, log $(1)/build.log"; exit 1; }

# Run the candidate once: work folder, name, plusargs, period; sets log and verdict (PASS or FAIL)
# A run passes as the sign-off has it: its last line above the simulator's own report is BENCH PASS, with no
# BENCH FAIL or error line.
candidate_exec = \
	log=$(1)/run_$(2)_$(4).log; start=$$SECONDS; \
	(cd $(CANDIDATE_SOURCE) && $(CURDIR)/$(1)/obj/bench $(3) +period_ns=$(4)) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e '^%Error' -e 'BENCH FAIL' -e '^\[.*\] ERROR' $$log; then \
	  verdict=PASS; else verdict=FAIL; fi; \
	echo "bench-candidate: $(2) at $(4) ns: $$verdict, exit $$status, $$((SECONDS - start)) s, log $$log"

# Run one run of the run list at one period: work folder, run name, period
# The run's plusargs come from the candidate's design.json.
candidate_run = \
	plusargs=$$(python3 -c 'import json,sys; print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]))' \
	  $(CANDIDATE_SOURCE)/design.json $(2)) || { echo "bench-candidate: FAIL no run $(2) in the candidate"; exit 1; }; \
	$(call candidate_exec,$(1),$(2),$$plusargs,$(3))

# Each survivor must fail its run, and the same runs must pass on the RTL
# A run that stops without the bench's own FAIL line is not taken as a detection.
bench-candidate-survivors: bench-candidate-source
	@$(call candidate_build,$(CANDIDATE_DIR)/rtl,$(CANDIDATE_SOURCE)/rtl); \
	for pair in $(CANDIDATE_SURVIVORS); do \
	  for period in $(CANDIDATE_PERIODS); do \
	    $(call candidate_run,$(CANDIDATE_DIR)/rtl,$${pair#*:},$$period); \
	    [ $$verdict = PASS ] || { echo "bench-candidate: FAIL $${pair#*:} fails on the RTL"; exit 1; }; \
	  done; \
	done
	@for pair in $(CANDIDATE_SURVIVORS); do \
	  work=$(CANDIDATE_DIR)/$${pair%%:*}; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(CANDIDATE_SOURCE)/rtl $$work/ && \
	  patch -s -p1 -d $$work < tests/mutants/$${pair%%:*}.patch \
	    || { echo "bench-candidate: FAIL tests/mutants/$${pair%%:*}.patch does not apply"; exit 1; }; \
	  $(call candidate_build,$$work,$$work/rtl); \
	  for period in $(CANDIDATE_PERIODS); do \
	    $(call candidate_run,$$work,$${pair#*:},$$period); \
	    if [ $$verdict = PASS ] || ! grep -q 'BENCH FAIL' $$log; then \
	      echo "bench-candidate: FAIL $${pair#*:} does not show $${pair%%:*} at $$period ns"; exit 1; \
	    fi; \
	    grep -m 3 '^\[.*\] ERROR' $$log | sed 's/^/    /'; \
	  done; \
	  echo "bench-candidate: $${pair%%:*} fails $${pair#*:} at both periods, as it must"; \
	done

# Sign-off checks of the candidate alone, at both grades
# The function checks need only the sources; gatesim takes the netlists of the release build named by
# CANDIDATE_RELEASE_BUILD. The two grades run side by side.
candidate_signoff = \
	pids=""; \
	for pair in $(CANDIDATE_CONFIGS); do \
	  out=$(CURDIR)/$(CANDIDATE_DIR)/signoff/$${pair\#*:}-$(1); \
	  echo "bench-candidate: signoff run signoff/$${pair%%:*}.toml --only $(2) $(3) -j $(CANDIDATE_JOBS) --out $$out"; \
	  (cd $(CANDIDATE_SOURCE) && signoff run signoff/$${pair%%:*}.toml --only $(2) $(3) -v -j $(CANDIDATE_JOBS) \
	    --out $$out > $$out.log 2>&1; echo $$? > $$out.status) & \
	  pids="$$pids $$!"; \
	done; \
	wait $$pids; \
	for pair in $(CANDIDATE_CONFIGS); do \
	  out=$(CURDIR)/$(CANDIDATE_DIR)/signoff/$${pair\#*:}-$(1); \
	  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^ +pass (all|control|lines|branches):|^ +note: (survivor|the runs took)' $$out.log \
	    | sed 's/^ */    /' | head -40; \
	  verdict_line=$$(tail -1 $$out.log); \
	  echo "bench-candidate: $${pair\#*:} $(1): exit $$(cat $$out.status), $$verdict_line"; \
	  case "$$verdict_line" in "SIGNOFF PARTIAL"*) [ "$$(cat $$out.status)" = 0 ] || failed="$$failed $${pair\#*:}-$(1)";; \
	    *) failed="$$failed $${pair\#*:}-$(1)";; esac; \
	done

bench-candidate: bench-candidate-survivors
	@mkdir -p $(CANDIDATE_DIR)/signoff
	@test -f $(CANDIDATE_RELEASE_BUILD)/synth/dmr_top.v && test -f $(CANDIDATE_RELEASE_BUILD)/eco/eco.def \
	  || { echo "bench-candidate: FAIL no release build in $(CANDIDATE_RELEASE_BUILD)"; exit 1; }
	@failed=""; \
	$(call candidate_signoff,function,$(CANDIDATE_FUNCTION_CHECKS),); \
	$(call candidate_signoff,gatesim,$(CANDIDATE_GATE_CHECKS),-D build=$(CANDIDATE_RELEASE_BUILD)); \
	if [ -z "$$failed" ]; then \
	  echo "bench-candidate: PASS, $(CANDIDATE_FUNCTION_CHECKS) and $(CANDIDATE_GATE_CHECKS) at both grades"; \
	else \
	  echo "bench-candidate: FAIL$$failed"; exit 1; \
	fi

# Core reset in the first clk cycle after the register port's reset ends
# The candidate's port_reset_corner test is not in its run list, so it runs here alone. The target passes only
# when the test passes at both periods.
CORNER_PLUSARGS := +test=port_reset_corner +verilator+rand+reset+2 +verilator+seed+11
port-reset-corner: bench-candidate-source
	@$(call candidate_build,$(CANDIDATE_DIR)/rtl,$(CANDIDATE_SOURCE)/rtl); \
	failed=0; \
	for period in $(CANDIDATE_PERIODS); do \
	  $(call candidate_exec,$(CANDIDATE_DIR)/rtl,port_reset_corner,$(CORNER_PLUSARGS),$$period); \
	  grep -m 4 -e '^\[.*\] ERROR' -e 'port_reset_corner:' $$log | sed 's/^/    /'; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "port-reset-corner: FAIL at $$failed of 2 periods"; exit 1; }; \
	echo "port-reset-corner: PASS"

.PHONY: bench-candidate bench-candidate-source bench-candidate-survivors port-reset-corner
