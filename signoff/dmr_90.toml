include = ["signoff/dmr.limits.toml", "signoff/dmr.power.toml", "signoff/dmr.block.toml"]
name = "dmr-90"
design = "design_90.json"
related_clocks = [["clk", "axi_clk"]]

# The 90 MHz grade of release 2.0, judged on the same routed database as the 75 MHz grade (signoff/dmr.toml)
# design_90.json is design.json with the clocks at 11.111 and 22.222 ns (make design-90), so that the bench
# runs, and the workload's activity is taken, at the grade's clk period.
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
vars = { CLK_PERIOD_NS = "11.111" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Feed points as built
[[rebuilt]]
committed = "signoff/dmr.power.toml"
built = "$build/pdn/power_sources.toml"

# The grade's clk period
[[goal]]
figure = "period_ns"
max = 11.111

# Sustained input rate at 90 MHz: 3840x2160 at 72 frames/s needs 166.1 Msample/s a slice
[[goal]]
figure = "bench_sustained_msps"
min = 166.1

# Power of the workload at 90 MHz, at most 1.2 times release 1.4's 79.76 mW
[[goal]]
figure = "power_mw"
max = 95.7
