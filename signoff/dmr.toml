include = ["signoff/dmr.limits.toml", "signoff/dmr.power.toml", "signoff/dmr.block.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# The flow's build folder; signoff run -D build=FOLDER judges another build of the same flow
# The supplies' feed points in dmr.power.toml are written by the power grid stage (make power-sources).
[vars]
build = "build/flow"

[files]
synth = "$build/synth/dmr_top.v"
def = "$build/eco/eco.def"
gds = "$build/gds/dmr_top.gds"

# Feed points as built
[[rebuilt]]
committed = "signoff/dmr.power.toml"
built = "$build/pdn/power_sources.toml"

# Power of the workload, at most release 1.1's sign-off figure of 92.40 mW
[[goal]]
figure = "power_mw"
max = 92.40
