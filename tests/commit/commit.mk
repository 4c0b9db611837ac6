# Mutants, pending invariant and proofs of COMMIT_APPLIED

COMMIT_BUILD ?= build/commit
COMMIT_MUTANTS ?= tests/commit/mutants.tsv
COMMIT_RUNS := commit_applied regs resets
COMMIT_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Copy the RTL and apply a mutant: name or baseline, copy folder
# A mutant whose text is not found exactly once stops the target.
commit_copy = \
	rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ && \
	{ test "$(1)" = baseline || python3 tests/commit/mutate.py $(COMMIT_MUTANTS) $(1) $(2) \
	  || { echo "commit: FAIL mutant $(1) does not apply to rtl/"; exit 1; }; }

# Write the bench's file list for a copy: copy folder, extra files
commit_files = \
	{ printf -- '-D FUNCTIONAL\n-D UNIT_DELAY=\n+incdir+tb\n'; \
	  printf -- '-v %s\n' $(COMMIT_CELL_MODELS)/primitives.v $(COMMIT_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf "$(1)/%s\n" $(SOURCES); \
	  printf '%s\n' tb/sram_model.sv tb/dmr_tb.sv $(2); } > $(1)/files.f

# Run the bench runs of the change on one copy: name or baseline
# failed lists the runs that end in BENCH FAIL. A run that ends in neither line stops the target. A mutant's
# runs stop at the first failure.
commit_bench = \
	failed=""; start=$$SECONDS; \
	$(call commit_copy,$(1),$(COMMIT_BUILD)/mutants/$(1)) && \
	$(call commit_files,$(COMMIT_BUILD)/mutants/$(1)) || exit 1; \
	for run in $(COMMIT_RUNS); do \
	  log=$(COMMIT_BUILD)/mutants/$(1)/$$run.log; \
	  $(call simulate_pinned,$(COMMIT_BUILD)/mutants/$(1)/files.f,dmr_tb) +test=$$run > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then failed="$$failed $$run"; \
	  elif ! grep -q '^BENCH PASS' $$log; then \
	    tail -3 $$log; echo "commit_mutants: FAIL the $$run run of $(1) did not end"; exit 1; fi; \
	  test -n "$$failed" -a "$(1)" != baseline && break; \
	done

# Mutants of the change
# Each mutant is applied to a copy of rtl/ and must fail one of the bench runs that exercise the bit, the
# register port and the resets, and the unchanged copy must pass them all. The mutants of COMMIT_EQUIVALENT are
# proved equal to the RTL at the ports of u_ctrl by make commit-proof, so they must pass every run instead.
COMMIT_EQUIVALENT := pending_kept_at_load set_on_any_start
commit-mutants:
	@mkdir -p $(COMMIT_BUILD)
	@$(call commit_bench,baseline); \
	  test -z "$$failed" || { echo "commit_mutants: FAIL the unchanged copy fails$$failed"; exit 1; }; \
	  echo "commit_mutants: the unchanged copy passes $(COMMIT_RUNS) in $$((SECONDS - start)) s"
	@names=$$(grep -v '^#' $(COMMIT_MUTANTS) | cut -f1); \
	test -n "$$names" || { echo "commit_mutants: FAIL no mutant in $(COMMIT_MUTANTS)"; exit 1; }; \
	status=0; caught=0; equivalent=0; \
	for name in $$names; do \
	  $(call commit_bench,$$name); \
	  if echo " $(COMMIT_EQUIVALENT) " | grep -q " $$name "; then \
	    if [ -n "$$failed" ]; then echo "commit_mutants: FAIL $$name is proved equivalent but fails$$failed"; status=1; \
	    else echo "commit_mutants: $$name passes every run, as its proof says ($$((SECONDS - start)) s)"; equivalent=$$((equivalent + 1)); fi; \
	  elif [ -n "$$failed" ]; then echo "commit_mutants: $$name caught by$$failed ($$((SECONDS - start)) s)"; caught=$$((caught + 1)); \
	  else echo "commit_mutants: FAIL $$name survives"; status=1; fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "commit_mutants: PASS, $$caught mutants caught and $$equivalent equivalent ones pass"
.PHONY: commit-mutants

# Pending commit check
# The bench runs of the change run with tests/commit/pending_check.sv bound into frame control, which fails a
# run wherever a commit is pending with no shadow load armed. INVARIANT_MUTANT names a mutant to apply first.
# commit-invariant-mutant shows the check failing on pending_kept_at_load, which keeps the mark after its load.
INVARIANT_MUTANT ?= baseline
COMMIT_INVARIANT := $(COMMIT_BUILD)/invariant
commit-invariant:
	@mkdir -p $(COMMIT_BUILD)
	@$(call commit_copy,$(INVARIANT_MUTANT),$(COMMIT_INVARIANT))
	@$(call commit_files,$(COMMIT_INVARIANT),tests/commit/pending_check.sv)
	@for run in $(COMMIT_RUNS); do \
	  log=$(COMMIT_INVARIANT)/$$run.log; start=$$SECONDS; \
	  $(call simulate_pinned,$(COMMIT_INVARIANT)/files.f,dmr_tb) +test=$$run > $$log 2>&1; \
	  grep -q '^BENCH PASS' $$log && ! grep -q 'PENDING FAIL' $$log && grep -q '^PENDING [1-9][0-9]* clk edges checked' $$log \
	    || { grep -m 3 'PENDING\|BENCH\|rror' $$log; echo "commit_invariant: FAIL in the $$run run"; exit 1; }; \
	  echo "commit_invariant: $$run run, $$(sed -n 's/^PENDING \([0-9]*\) clk edges checked/\1/p' $$log) clk edges in $$((SECONDS - start)) s, no commit pending without a load armed"; \
	done
	@echo "commit_invariant: PASS"
commit-invariant-mutant:
	@if $(MAKE) --no-print-directory commit-invariant INVARIANT_MUTANT=pending_kept_at_load; then \
	  echo "commit_invariant: FAIL the check passed pending_kept_at_load"; exit 1; fi
	@grep -q 'PENDING FAIL' $(COMMIT_INVARIANT)/commit_applied.log \
	  || { echo "commit_invariant: FAIL pending_kept_at_load failed for another reason than the check"; exit 1; }
	@echo "commit_invariant: pending_kept_at_load fails the check, as it must"
.PHONY: commit-invariant commit-invariant-mutant

# Proofs of the equivalent mutants
# Each mutant's copy of dmr_ctrl is proved equal to the RTL's at every output port by k-induction on
# tests/commit/commit_miter.sv, from reset and for all inputs, under the assumptions listed there. The sby task
# of each mutant gives the form in which its pending mark is related to the RTL's. A cover task also reaches
# the setting of the bit and, for pending_kept_at_load, a kept mark, so the assumptions are seen to leave both
# reachable. Only a PASS of every task passes, and each task has 1,800 s.
COMMIT_PROOF ?= $(COMMIT_BUILD)/proof
COMMIT_PROOFS := pending_kept_at_load:pending_kept set_on_any_start:pending_same
COMMIT_PROOF_PLANT := set_on_any_load:pending_same
commit_proof = \
	name=$$(echo $$proof | cut -d: -f1); task=$$(echo $$proof | cut -d: -f2); folder=$(COMMIT_PROOF)/$$name; \
	awk -F'\t' -v name=$$name '$$1 == name && $$2 == "rtl/dmr_ctrl.sv"' $(COMMIT_MUTANTS) | grep -q . \
	  || { echo "commit_proof: FAIL $$name is no mutant of rtl/dmr_ctrl.sv in $(COMMIT_MUTANTS)"; exit 1; }; \
	$(call commit_copy,$$name,$$folder/mutant) || exit 1; \
	sed 's/^module dmr_ctrl$$/module dmr_ctrl_mutant/' $$folder/mutant/rtl/dmr_ctrl.sv > $$folder/dmr_ctrl_mutant.sv; \
	grep -q '^module dmr_ctrl_mutant$$' $$folder/dmr_ctrl_mutant.sv || { echo "commit_proof: FAIL the mutant's module was not renamed"; exit 1; }; \
	cp rtl/dmr_pkg.sv rtl/dmr_clock_gate.sv rtl/dmr_ctrl.sv tests/equiv/gate_model.sv tests/commit/commit_miter.sv tests/commit/commit.sby $$folder/; \
	results=""; \
	for run in $$task $${task}_reach; do \
	  echo "commit_proof: $$name, task $$run"; \
	  (cd $$folder && timeout 1800 sby -f commit.sby $$run > $$run.log 2>&1); status=$$?; \
	  grep -E 'summary: (Elapsed clock|.*returned|.*failed assertion|.*reached cover)|DONE' $$folder/$$run.log | sed 's/^SBY [0-9:]* //'; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $$folder/$$run.log; then results="$$results PASS"; \
	  elif [ $$status -eq 124 ]; then echo "commit_proof: $$run timed out at 1,800 s"; results="$$results TIMEOUT"; \
	  elif grep -q 'DONE (FAIL' $$folder/$$run.log; then results="$$results FAIL"; \
	  elif grep -q 'DONE (UNKNOWN' $$folder/$$run.log; then results="$$results UNDECIDED"; \
	  else results="$$results ERROR"; fi; \
	done
commit-proof:
	@mkdir -p $(COMMIT_PROOF)
	@status=0; \
	for proof in $(COMMIT_PROOFS); do \
	  $(call commit_proof); \
	  if [ "$$results" = " PASS PASS" ]; then echo "commit_proof: $$name PASS, equal to the RTL at the ports of u_ctrl"; \
	  else echo "commit_proof: FAIL $$name, results$$results"; status=1; fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "commit_proof: PASS"

# Planted proof failure
# set_on_any_load sets the bit at every load, committed or not, so its proof must fail with a trace in which
# the ports differ. A time-out or an error is no such failure.
commit-proof-plant:
	@mkdir -p $(COMMIT_PROOF)
	@proof=$(COMMIT_PROOF_PLANT); \
	$(call commit_proof); \
	grep -q 'failed assertion commit_miter.port_equal' $$folder/$$task.log && [ "$$results" = " FAIL PASS" ] \
	  || { echo "commit_proof: FAIL $$name was not refuted at the ports, results$$results"; exit 1; }; \
	echo "commit_proof: $$name refuted at the ports, as it must be"
.PHONY: commit-proof commit-proof-plant
