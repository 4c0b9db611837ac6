#!/usr/bin/env python3
"""Find the nets of the routed start design that carry the functions that the COMMIT_APPLIED change joins."""

import argparse
import hashlib
import re
import sys

import numpy as np

WORDS = 256
ONES = ~np.uint64(0)


# Read the cell views
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "next_state": None, "state": None, "gate": "clock_gating_integrated_cell" in body}
            flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
            if flop:
                flop_body = group_body(body, flop.end() - 1)
                cell["state"] = flop.group(1)
                cell["next_state"] = re.search(r'next_state\s*:\s*"([^"]*)"', flop_body).group(1)
                for kind in ("clear", "preset"):
                    found = re.search(kind + r'\s*:\s*"([^"]*)"', flop_body)
                    cell[kind] = found.group(1) if found else None
            cell["sequential"] = bool(flop) or cell["gate"] or bool(re.search(r'\b(latch|statetable)\s*\(', body))
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell["pins"][pin.group(2)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(re.search(r'\bclock\s*:\s*"?true', pin_body)),
                }
            cells[match.group(1)] = cell
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


# Read a flat structural netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            width = re.search(r'\[(\d+):(\d+)\]', statement)
            for name in re.sub(r'\[\d+:\d+\]', '', statement[statement.index(keyword) + len(keyword):]).replace(",", " ").split():
                if width:
                    high, low = sorted((int(width.group(1)), int(width.group(2))), reverse=True)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword == "assign":
            raise SystemExit(f"find_nets: FAIL {path} has an assign statement, which is not read: {statement.strip()[:80]}")
        elif keyword not in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            match = re.match(r'\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f"find_nets: FAIL unread statement in {path}: {statement.strip()[:80]}")
            master, name, body = match.groups()
            connections = read_connections(body)
            if connections:
                instances[name.lstrip("\\")] = (master, connections)
    return ports, instances


def read_connections(body):
    connections = {}
    for pin in re.finditer(r'\.([\w$]+)\s*\(', body):
        depth = 1
        index = pin.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        connections[pin.group(1)] = read_nets(body[pin.end():index - 1].strip())
    return connections


def read_nets(expression):
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r'\\\S+|[^\s,{}]+', expression[1:-1])
        return [net for part in parts for net in read_nets(part)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    constant = re.fullmatch(r"1'[bh]([01])", expression)
    return ["const" + constant.group(1)] if constant else [expression]


def leaf_values(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 64, WORDS, dtype=np.uint64)


def constant(value):
    return np.full(WORDS, ONES if value else 0, dtype=np.uint64)


COMPILED = {}


def evaluate(function, inputs):
    if function not in COMPILED:
        expression = function.replace("!", "~").replace("+", "|").replace("*", "&").strip()
        if expression in ("0", "1"):
            expression = f"constant({expression})"
        COMPILED[function] = compile(expression, function, "eval")
    return np.asarray(eval(COMPILED[function], {"constant": constant}, inputs), dtype=np.uint64)


def names_in(function):
    return sorted(set(re.findall(r'[A-Za-z_]\w*', function)))


def signature(values):
    return hashlib.sha256(values.tobytes()).hexdigest()


# A netlist simulated on random values
# Every leaf (port, register, latch, clock gate, macro output) takes values seeded by its own name, so that
# both netlists see the same values at leaves of the same name.
class Netlist:
    def __init__(self, path, cells, held):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.held = held
        self.driver = {}
        self.pin_net = {}
        self.values = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"find_nets: FAIL no view of {master}")
            for pin, nets in connections.items():
                for pin_name, net in zip(self.bit_pins(pin, len(nets)), nets):
                    self.pin_net[name, pin_name] = net
                    if self.pin(master, pin)["direction"] == "output":
                        self.driver[net] = (name, pin_name)

    @staticmethod
    def bit_pins(pin, count):
        return [pin] if count == 1 else [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]

    def pin(self, master, pin):
        pins = self.cells[master]["pins"]
        base = pin.split("[")[0]
        if base not in pins:
            raise SystemExit(f"find_nets: FAIL {master} has no pin {pin}")
        return pins[base]

    def master(self, instance):
        return self.instances[instance][0]

    def is_leaf(self, instance):
        cell = self.cells[self.master(instance)]
        return cell["sequential"] or any(pin["function"] is None for pin in cell["pins"].values()
                                         if pin["direction"] == "output")

    def is_register(self, instance):
        return self.cells[self.master(instance)]["next_state"] is not None

    def is_gate(self, instance):
        return self.cells[self.master(instance)]["gate"]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self.compute(current)
            if pending:
                stack.extend(pending)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def compute(self, net):
        if net in ("const0", "const1"):
            return constant(net == "const1"), []
        if net in self.held:
            return constant(self.held[net]), []
        driver = self.driver.get(net)
        if driver is None:
            return leaf_values("undriven:" + net), []
        instance, pin = driver
        if instance == "port":
            return leaf_values("port:" + pin), []
        if self.is_leaf(instance):
            return leaf_values(f"pin:{instance}/{pin}"), []
        function = self.pin(self.master(instance), pin)["function"]
        inputs, pending = {}, []
        for input_pin in names_in(function):
            input_net = self.pin_net.get((instance, input_pin))
            if input_net is None:
                raise SystemExit(f"find_nets: FAIL {instance}/{input_pin} is not connected")
            if input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                pending.append(input_net)
        return (None, pending) if pending else (evaluate(function, inputs), [])

    def pin_value(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            raise SystemExit(f"find_nets: FAIL {instance}/{pin} is not connected")
        return self.value(net)

    # Output of a register, found by its RTL name
    def register(self, name):
        if not hasattr(self, "registers"):
            self.registers = {}
            for instance in self.instances:
                if self.is_register(instance):
                    self.registers[instance.split("$")[0]] = instance
        if name not in self.registers:
            raise SystemExit(f"find_nets: FAIL no register {name}")
        return self.pin_value(self.registers[name], "Q")


def field(netlist, name, high, low, kind="register"):
    read = netlist.register if kind == "register" else lambda bit: netlist.value(bit)
    return [read(f"{name}[{bit}]") for bit in range(low, high + 1)]


def equal(bits, value):
    result = constant(1)
    for index, bit in enumerate(bits):
        result = result & (bit if (value >> index) & 1 else ~bit)
    return result


def select(condition, when_set, when_clear):
    return (condition & when_set) | (~condition & when_clear)


# Functions that the change joins, from the RTL of the register port and frame control
def functions(start):
    port = lambda name: start.value(name)
    scan_mode = port("scan_mode")
    core_reset_n = select(scan_mode, port("rst_n"), start.register("u_rst_sync.stage[1]"))
    axi_reset_n = select(scan_mode, port("axi_rst_n"), start.register("u_axi_rst_sync.stage[1]"))
    register_reset = start.register("u_regs.register_reset")
    commit_change = start.register("u_regs.commit_toggle") ^ start.register("u_ctrl.commit_seen")

    # Frame start with an armed load
    state = field(start, "u_ctrl.state", 2, 0)
    drain = field(start, "u_ctrl.drain", 6, 0)
    frame_start = equal(state, 0) & equal(drain, 0) & start.register("u_ctrl.in_valid") & start.register("u_ctrl.in_sof")
    load_request = start.register("u_ctrl.load_armed") | commit_change | register_reset
    shadow_load = frame_start & load_request

    # Write and read handshakes of the register port
    port_open = axi_reset_n & start.register("u_ctrl.core_ready")
    address_held = start.register("u_regs.address_held")
    data_held = start.register("u_regs.data_held")
    write_response = start.register("u_regs.write_response")
    address_fire = port("s_axi_awvalid") & port_open & ~address_held & ~write_response
    data_fire = port("s_axi_wvalid") & port_open & ~data_held & ~write_response
    write_now = (address_held | address_fire) & (data_held | data_fire)
    write_index = [select(address_held, held, new) for held, new in
                   zip(field(start, "u_regs.held_address", 5, 0), field(start, "s_axi_awaddr", 7, 2, "port"))]
    write_strobe = select(data_held, start.register("u_regs.held_strobe[0]"), port("s_axi_wstrb[0]"))
    write_data = select(data_held, start.register("u_regs.held_data[7]"), port("s_axi_wdata[7]"))
    read_index = field(start, "s_axi_araddr", 7, 2, "port")

    return {
        "core_reset_n": core_reset_n,
        "register_reset": register_reset,
        "commit_toggle": start.register("u_regs.commit_toggle"),
        "shadow_load": shadow_load,
        "clear_write": write_now & equal(write_index, 3) & write_strobe,
        "write_data_7": axi_reset_n & write_data,
        "status_index": equal(read_index, 3),
        "id_index": equal(read_index, 0),
    }


# Scenarios of held leaves
# Random values rarely meet a frame start, a write of STATUS or a read of one address, so a function that
# differs from another only there would match it by chance. Each scenario holds the leaves of one such
# event, and a net must match its function in every scenario.
def scenarios(netlist_path, cells, held):
    probe = Netlist(netlist_path, cells, held)
    names = {}
    for instance in probe.instances:
        if probe.is_register(instance):
            if (instance, "Q") in probe.pin_net:
                names[instance.split("$")[0]] = probe.pin_net[instance, "Q"]

    def registers(values):
        return {names[name]: value for name, value in values.items()}

    def bits(name, width, value):
        return {f"{name}[{bit}]": (value >> bit) & 1 for bit in range(width)}

    open_port = {"u_axi_rst_sync.stage[1]": 1, "u_ctrl.core_ready": 1}
    events = {
        "random": {},
        "scan mode": {"scan_mode": 1},
        "frame start": registers({**bits("u_ctrl.state", 3, 0), **bits("u_ctrl.drain", 7, 0),
                                  "u_ctrl.in_valid": 1, "u_ctrl.in_sof": 1}),
        "status write": {**registers({**open_port, "u_regs.address_held": 1, **bits("u_regs.held_address", 6, 3),
                                      "u_regs.data_held": 1, "u_regs.held_strobe[0]": 1,
                                      "u_regs.write_response": 0})},
        "status read": {**registers({**open_port, "u_regs.read_response": 0}), "s_axi_arvalid": 1,
                        **{f"s_axi_araddr[{bit}]": (0x0C >> bit) & 1 for bit in range(2, 8)}},
        "id read": {**registers({**open_port, "u_regs.read_response": 0}), "s_axi_arvalid": 1,
                    **{f"s_axi_araddr[{bit}]": 0 for bit in range(2, 8)}},
    }
    return {event: Netlist(netlist_path, cells, {**held, **values}) for event, values in events.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held at that value")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    netlists = scenarios(arguments.netlist, cells, held)
    start = netlists["random"]
    print(f"find_nets: {len(start.instances)} cells in {arguments.netlist}, {len(netlists)} scenarios")

    # Index every net driven by logic by its values in each scenario
    # Leaves (ports, registers, clock gates, macros) are left out, since a register's output is named directly.
    logic_nets = [net for net, (instance, pin) in start.driver.items()
                  if instance != "port" and not start.is_leaf(instance)]
    indexes = {}
    for event, netlist in netlists.items():
        index = indexes[event] = {}
        for net in logic_nets:
            index.setdefault(signature(netlist.value(net)), set()).add(net)

    # Register outputs stand for themselves too
    outputs = {"register_reset": "u_regs.register_reset", "commit_toggle": "u_regs.commit_toggle"}
    for role, name in outputs.items():
        start.register(name)
        outputs[role] = start.registers[name]

    # Look up each function and its complement in every scenario
    table = {}
    missing = []
    wanted = {event: functions(netlist) for event, netlist in netlists.items()}
    for role in wanted["random"]:
        found = {}
        for polarity in ("true", "complement"):
            nets = None
            for event in netlists:
                values = wanted[event][role] if polarity == "true" else ~wanted[event][role]
                matches = indexes[event].get(signature(values), set())
                nets = matches if nets is None else nets & matches
            if polarity == "true" and role in outputs:
                nets = nets | {start.pin_net[outputs[role], "Q"]}
            found[polarity] = sorted(nets)
        table[role] = found
        print(f"find_nets: {role}: {len(found['true'])} nets, {len(found['complement'])} of its complement")
        if not found["true"] and not found["complement"]:
            missing.append(role)
    if missing:
        raise SystemExit(f"find_nets: FAIL no net carries {', '.join(missing)}")

    with open(arguments.output, "w") as output:
        output.write("# Nets of the start design by function, generated by eco/find_nets.py\n")
        for role, found in table.items():
            for polarity, nets in found.items():
                output.write(f"dict set eco_nets {role} {polarity} {{{' '.join(nets)}}}\n")
    print(f"find_nets: PASS, {len(table)} functions written to {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
