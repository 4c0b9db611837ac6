include = ["signoff/dmr.limits.toml", "signoff/dmr.power.toml", "signoff/dmr.block.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# The 75 MHz grade of the routed database that the flow closes at 90 MHz (signoff/dmr_90.toml)
# The flow's build folder; signoff run -D build=FOLDER judges another build of the same flow
# The supplies' feed points in dmr.power.toml are written by the power grid stage (make power-sources).
[vars]
build = "build/flow"

[files]
synth = "$build/synth/dmr_top.v"
def = "$build/eco/eco.def"
gds = "$build/gds/dmr_top.gds"

# Modes
# constraints/func.sdc takes the clk period from CLK_PERIOD_NS; the scan shift is 40 ns in both grades.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "13.333" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Feed points as built
[[rebuilt]]
committed = "signoff/dmr.power.toml"
built = "$build/pdn/power_sources.toml"

# Power of the workload, at most release 1.1's sign-off figure of 92.40 mW
[[goal]]
figure = "power_mw"
max = 92.40
