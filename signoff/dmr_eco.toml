include = ["signoff/dmr.limits.toml", "signoff/dmr.power.toml", "signoff/dmr.block.toml"]
name = "dmr-eco"
design = "$build/src/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.4: COMMIT_APPLIED as a metal-only ECO on the routed database of release 1.3
# build is the ECO's build folder and release the release's, which holds the start database.
[vars]
build = "build/eco"
release = "build/flow"

[files]
synth = "$build/synth/dmr_top.v"
def = "$build/eco/eco.def"
gds = "$build/gds/dmr_top.gds"

# Feed points as built by the release's grid, which the ECO keeps
[[rebuilt]]
committed = "signoff/dmr.power.toml"
built = "$release/pdn/power_sources.toml"

# Start database
# The change takes spare cells that release 1.3 placed, so every cell stays where it was, and it routes on
# met1 to met4 only.
[frozen]
start = "$release/eco/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]

# Power of the workload, at most release 1.1's sign-off figure of 92.40 mW, as for release 1.3
[[goal]]
figure = "power_mw"
max = 92.40

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again
# The edit script creates 24 nets (the outputs of 19 spare gates and 5 spare registers) and rewires 32: 10
# design nets that gain a spare's input, 2 read value nets whose select input moves to a spare, 4 scan shift
# nets and 4 scan enable nets of the new registers' places in their chains, 4 clock leaves, and the 8 tie nets
# of the 4 islands used. That is the 56 nets that the ECO stage reports. The router also moves wires of a few
# neighbours (8 in the first run), so the budget is 56 and a quarter more.
[[goal]]
figure = "nets_rerouted"
max = 70
