include = ["signoff/dmr.limits.toml", "signoff/dmr.power.toml", "signoff/dmr.block.toml"]
name = "dmr-eco"
design = "$build/src/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.1: the MOIRE_COUNT change as an ECO on the routed database of release 1.0
# build is the ECO's build folder and release the release's, which holds the start database.
[vars]
build = "build/eco"
release = "build/flow"


[files]
synth = "$build/synth/dmr_top.v"
def = "$build/functional/functional.def"
gds = "$build/gds/dmr_top.gds"

# Feed points as built by the release's grid, which the ECO keeps
[[rebuilt]]
committed = "signoff/dmr.power.toml"
built = "$release/pdn/power_sources.toml"

# Start database
[frozen]
start = "$release/eco/eco.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
    # New registers, and the clock gate and buffers of u_moire, which join the clock tree
    "u_moire.*", "u_recon.sum_hit*", "u_recon.vout_hit*", "u_shrink.product_hit*", "u_shrink.sh_hit*",
    "eco_u_moire_u_gate_u_cell", "eco_u_moire_u_gate_u_cell_*", "eco_clock_relay_*",
    # Start cells removed: the read-data multiplexer of u_regs and its buffers, which drive nothing after the change
    "load_slew8934", "load_slew8957", "load_slew8970", "load_slew8980", "load_slew8985", "load_slew8986", "load_slew8987", "load_slew9004",
    "load_slew9013", "load_slew9025", "rebuffer2591", "rebuffer2708", "rebuffer2709", "rebuffer2828", "rebuffer2829", "rebuffer2834",
    "rebuffer2835", "rebuffer2836", "rebuffer2840", "rebuffer2841", "rebuffer2842", "rebuffer2847", "rebuffer2977", "rebuffer2980",
    "rebuffer7732", "rebuffer7733", "rebuffer7734", "rebuffer7736", "rebuffer7737", "rebuffer7738", "rebuffer7739", "rebuffer7740",
    "rebuffer7742", "rebuffer7743", "rebuffer7744", "rebuffer7746", "rebuffer7789", "rebuffer7790", "rebuffer7966", "rebuffer9518",
    "rebuffer9519", "rebuffer9520", "rebuffer9530", "rebuffer9531", "u_regs._0472_", "u_regs._0481_", "u_regs._0482_", "u_regs._0487_",
    "u_regs._0488_", "u_regs._0492_", "u_regs._0493_", "u_regs._0494_", "u_regs._0495_", "u_regs._0496_", "u_regs._0497_", "u_regs._0498_",
    "u_regs._0499_", "u_regs._0500_", "u_regs._0501_", "u_regs._0503_", "u_regs._0507_", "u_regs._0508_", "u_regs._0509_", "u_regs._0513_",
    "u_regs._0514_", "u_regs._0515_", "u_regs._0516_", "u_regs._0517_", "u_regs._0518_", "u_regs._0519_", "u_regs._0520_", "u_regs._0521_",
    "u_regs._0522_", "u_regs._0524_", "u_regs._0525_", "u_regs._0529_", "u_regs._0530_", "u_regs._0531_", "u_regs._0535_", "u_regs._0536_",
    "u_regs._0541_", "u_regs._0543_", "u_regs._0548_", "u_regs._0550_", "u_regs._0551_", "u_regs._0554_", "u_regs._0555_", "u_regs._0556_",
    "u_regs._0558_", "u_regs._0563_", "u_regs._0565_", "u_regs._0571_", "u_regs._0573_", "u_regs._0574_", "u_regs._0576_", "u_regs._0577_",
    "u_regs._0578_", "u_regs._0579_", "u_regs._0580_", "u_regs._0581_", "u_regs._0582_", "u_regs._0583_", "u_regs._0584_", "u_regs._0585_",
]
reason = "The new registers (u_moire and the hit registers of u_recon and u_shrink) join the clock tree at its leaves, those of u_moire through their own clock gate and its copies, and new registers far from their leaf through a clock relay beside the leaf's buffer. The listed start cells are the read-data multiplexer of u_regs and the repair buffers on its nets, which the new multiplexer replaces and which drive nothing after the change, so the ECO removes them."

# Budget of the change
# The patch holds 276 cells; repair of the new nets adds buffers, and the counter's clock adds copies of its
# gate and a relay pair. 550 cells are 2.5% of the 22,381 that synthesis gave release 1.0. The budget was 500
# until the clock of the counter needed its gate copies and relays (runs/eco-moire-count.rst).
[[goal]]
figure = "cells_added"
max = 550

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 250
