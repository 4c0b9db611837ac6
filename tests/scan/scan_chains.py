"""Scan chain tracer"""

import re
import sys

netlist_path, include_path = sys.argv[1], sys.argv[2]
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

scan_registers = [name for name, (cell, pins) in cells.items() if "SCD" in pins]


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

# Find the synchronizer flip-flops on the chains
synchronizers = []
for index, (members, inversions) in enumerate(chains):
    for position, name in enumerate(members or []):
        if re.search(r"_rst_sync\.stage\[\d\]", name):
            synchronizers.append((index, position, name))
            print(f"scan_chains: synchronizer {name} at position {position} of chain {index}")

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
print(f"scan_chains: {len(scan_registers)} scan registers, {len(synchronizers)} synchronizer flip-flops, parameters in {include_path}")
