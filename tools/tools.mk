# Tool commands

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl
LAYOUT = $(LAYOUT_TOOL) -exit

# Hooks that the layout scripts source where the layout tool has commands of its own
export TRUNK_ROUTING_HOOK = tools/hooks/trunk_layers.tcl
export SPARE_TIE_ROUTING_HOOK = tools/hooks/spare_ties.tcl
export TRIAL_HOOK = tools/hooks/trial.tcl

# Equivalence of a netlist with the RTL: netlist, work folder, threads
EQUIVALENCE = tools/equiv.sh

# Equivalence of a mutant with the RTL from reset: patch, work folder, threads, budget in seconds
MUTANT_EQUIVALENCE = tools/mutant_equiv.sh

# Sequential equivalence of the working tree's RTL with a commit's RTL, from reset: commit, work folder,
# threads, budget in seconds
CHANGE_EQUIVALENCE = tools/change_equiv.sh

# Four-state simulation: file list, top
# simulate_pinned repeats exactly, with one seed and one thread.
simulate = $(SIMULATOR) sim -f $(1) --top $(2)
simulate_pinned = $(call simulate,$(1),$(2)) --seed 1 --threads 1
export CLOCK_TREE_HOOK = tools/hooks/clock_tree.tcl

# Line of the synthesis log that gives its cell count and layout estimate
SYNTHESIS_SUMMARY = FLOW-040|synthesis:

# Check that every tool is installed
tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL) signoff verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all installed"
.PHONY: tools-check
