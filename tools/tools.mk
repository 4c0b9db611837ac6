# Tool commands

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl
LAYOUT = $(LAYOUT_TOOL) -exit

# Hooks that the layout scripts source where the layout tool has commands of its own
export TRUNK_ROUTING_HOOK = tools/hooks/trunk_layers.tcl

# Equivalence of a netlist with the RTL: netlist, work folder, threads
EQUIVALENCE = tools/equiv.sh

# Four-state simulation: file list, top
SIMULATE = $(SIMULATOR) sim
