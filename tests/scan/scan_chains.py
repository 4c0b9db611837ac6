"""Scan chain tracer"""

import re
import sys

netlist_path, include_path = sys.argv[1], sys.argv[2]
list_folder = sys.argv[3] if len(sys.argv) > 3 else None
text = open(netlist_path).read()

# Read the cell instances and their pin connections
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
loads = {}
cells = {}
for cell, name, body in instance_pattern.findall(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    cells[name.strip()] = (cell, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name.strip(), pin))
print(f"scan_chains: {len(cells)} cells read from {netlist_path}")

# Read the top module's ports and the driver of each net
top_ports = set()
for range_text, names in re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    top_ports.update(name.strip() for name in names.split(","))
output_pins = {"X", "Y", "Q", "Q_N", "GCLK"}
drivers = {}
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in output_pins:
            drivers[net] = (name, pin)

# Spare flip-flops stay off the chains while every input is tied in their own island
# A spare that a change has put to use counts as a scan register and must be on a chain.
def is_spare(name, pins):
    island = re.match(r"spare_(\d+)_", name)
    inputs = [pins.get(pin, "") for pin in ("CLK", "D", "RESET_B", "SCD", "SCE")]
    return bool(island) and all(re.fullmatch(rf"spare_{island.group(1)}_tie_(hi|lo)", net) for net in inputs)


spare_flops = [name for name, (cell, pins) in cells.items() if "SCD" in pins and is_spare(name, pins)]
scan_registers = [name for name, (cell, pins) in cells.items() if "SCD" in pins and not is_spare(name, pins)]
print(f"scan_chains: {len(spare_flops)} spare flip-flops left off the chains")


# Follow a net to the next scan data pin or scan output port
# Buffers and inverters that repair put on the way, cells with pin A and one output, are passed;
# inverters, whose output is Y, are counted.
def next_stop(net, inversions):
    for name, pin in loads.get(net, []):
        if pin == "SCD":
            return ("register", name, inversions)
    if re.fullmatch(r"scan_out\[\d+\]", net):
        return ("port", net, inversions)
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if pin != "A" or len(pins) != 2 or not ({"X", "Y"} & set(pins)):
            continue
        found = next_stop(pins.get("X", pins.get("Y")), inversions + ("Y" in pins))
        if found:
            return found
    return None


# Trace every chain from its scan input
chains = []
for index in range(24):
    net = f"scan_in[{index}]"
    members = []
    inversions = 0
    while True:
        stop = next_stop(net, inversions)
        if stop is None or (stop[0] == "register" and stop[1] in members):
            members = None
            break
        kind, name, inversions = stop
        if kind == "port":
            break
        members.append(name)
        net = cells[name][1]["Q"]
    chains.append((members, inversions % 2))
    state = "broken" if members is None else f"{len(members)} registers"
    print(f"scan_chains: chain {index}, {state}")

# Find the clock port of a register
# The way back passes clock buffers and inverters (input A) and clock gates (input CLK).
def clock_port(register):
    net = cells[register][1].get("CLK")
    for _ in range(64):
        if net is None:
            return "none"
        if net in top_ports:
            return net
        if net not in drivers:
            return "none"
        name, pin = drivers[net]
        pins = cells[name][1]
        net = pins.get("CLK") if pin == "GCLK" else pins.get("A")
    return "none"


# Find the synchronizer flip-flops on the chains
synchronizers = []
for index, (members, inversions) in enumerate(chains):
    for position, name in enumerate(members or []):
        if re.search(r"_rst_sync\.stage\[\d\]", name):
            synchronizers.append((index, position, name))
            print(f"scan_chains: synchronizer {name} at position {position} of chain {index}")

# Find the registers that capture the macros' read data
# A macro's contents depend on every write that the shift itself made, so two captures of one pattern can
# read different words, and these registers are left out of the comparison of the two captures.
macro_captures = []
for index, (members, inversions) in enumerate(chains):
    for position, name in enumerate(members or []):
        if re.search(r"^\\?u_linebuf\.u_[yl]\d\.capture_q\[\d+\]", name):
            macro_captures.append((index, position, name))
print(f"scan_chains: {len(macro_captures)} registers capture the macros' read data")

# Write the chain list
# chains.tsv has a line a chain and chain_order.tsv a line a register, from scan_in to scan_out.
if list_folder:
    with open(f"{list_folder}/chains.tsv", "w") as summary, open(f"{list_folder}/chain_order.tsv", "w") as order:
        summary.write("chain\tscan_in\tscan_out\tlength\tclock\tinversions\n")
        order.write("chain\tposition\tregister\tcell\n")
        for index, (members, inversions) in enumerate(chains):
            if members is None:
                summary.write(f"{index}\tscan_in[{index}]\tbroken\t-1\tnone\t0\n")
                continue
            last = cells[members[-1]][1]["Q"] if members else f"scan_in[{index}]"
            port = next_stop(last, 0)
            clocks = sorted({clock_port(name) for name in members})
            summary.write(f"{index}\tscan_in[{index}]\t{port[1]}\t{len(members)}\t{','.join(clocks)}\t{inversions}\n")
            for position, name in enumerate(members):
                order.write(f"{index}\t{position}\t{name.lstrip(chr(92))}\t{cells[name][0]}\n")
    print(f"scan_chains: chain list in {list_folder}/chains.tsv and {list_folder}/chain_order.tsv")

# Write the parameters
with open(include_path, "w") as include:
    include.write(f"// Scan chains of {netlist_path}, written by tests/scan/scan_chains.py\n")
    include.write(f"localparam int SCAN_REGISTERS = {len(scan_registers)};\n")
    lengths = ", ".join(str(-1 if members is None else len(members)) for members, _ in chains)
    include.write(f"localparam int TRACED_LENGTH [24] = '{{{lengths}}};\n")
    include.write(f"localparam int SYNCHRONIZERS = {len(synchronizers)};\n")
    chain_list = ", ".join(str(chain) for chain, _, _ in synchronizers) or "0"
    position_list = ", ".join(str(position) for _, position, _ in synchronizers) or "0"
    include.write(f"localparam int SYNCHRONIZER_CHAIN [{max(len(synchronizers), 1)}] = '{{{chain_list}}};\n")
    include.write(f"localparam int SYNCHRONIZER_POSITION [{max(len(synchronizers), 1)}] = '{{{position_list}}};\n")
    include.write(f"localparam int MACRO_CAPTURES = {len(macro_captures)};\n")
    chain_list = ", ".join(str(chain) for chain, _, _ in macro_captures) or "0"
    position_list = ", ".join(str(position) for _, position, _ in macro_captures) or "0"
    include.write(f"localparam int MACRO_CAPTURE_CHAIN [{max(len(macro_captures), 1)}] = '{{{chain_list}}};\n")
    include.write(f"localparam int MACRO_CAPTURE_POSITION [{max(len(macro_captures), 1)}] = '{{{position_list}}};\n")
print(f"scan_chains: {len(scan_registers)} scan registers, {len(synchronizers)} synchronizer flip-flops, parameters in {include_path}")
