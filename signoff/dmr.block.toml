# Guyandotte-DMR: macros, scan, resets and register port, shared by both speed grades
# The modes stand in each grade's configuration, which gives the functional mode its clk period.

# The flow's copy of the SRAM abstract, with the gate area of each input pin for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_linebuf.u_*.u_macro/addr0*", "u_linebuf.u_*.u_macro/addr1*", "u_linebuf.u_*.u_macro/wmask0*"]
reason = "The SRAM view limits its address and mask pins to 0.04 ns, which no sky130hd cell meets at the slow corner (buf_16 gives about 47 ps into 6.9 fF). The pins are held to the SDC's design-wide limit instead, and the flow reads a copy of the view without the pin limit."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan stage swaps every flip-flop for its scan twin after the floorplan and stitches the chains after global placement, so the synthesized netlist has neither. The RTL ties scan_out low."

# Tester budgets in the scan shift
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in the functional mode
# scan_in still reaches the scan flip-flops and scan_out still leaves the last register of each chain,
# so they keep the video budgets there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_rst_sync.stage"]
modes = ["func"]
reason = "axi_rst_n is asserted asynchronously and released through the two-stage synchronizer of axi_clk"

# Register port
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "Every response is OKAY, as the interface specification's register map says"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "The register map ignores address bits 1:0, and no register holds a bit above 11, so write data bits 31:12 and the strobes of bytes 2 and 3 are never read"

# Register port across a core reset, whole block
# The locked testbench never pulls rst_n while the register port is busy, so it can't tell in which clk cycle
# of an axi_clk cycle the port closes. This bench pulls it at both phases with transfers in flight, and reads
# the ready outputs as a master 10.7 ns away does (tests/axi/README.rst).
[[extra_bench]]
top = "dmr_top_reset_tb"
files = ["tests/axi/dmr_top_reset_tb.sv"]
plusargs = ["+verilator+rand+reset+2 +verilator+seed+5"]
