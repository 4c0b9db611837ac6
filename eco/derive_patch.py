#!/usr/bin/env python3
"""Derive a functional patch from the start layout's netlist and a netlist of the changed RTL."""

import argparse
import fnmatch
import hashlib
import json
import re
from collections import defaultdict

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
            raise SystemExit(f"derive: FAIL {path} has an assign statement, which is not read: {statement.strip()[:80]}")
        elif keyword not in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            match = re.match(r'\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f"derive: FAIL unread statement in {path}: {statement.strip()[:80]}")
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
                raise SystemExit(f"derive: FAIL no view of {master}")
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
            raise SystemExit(f"derive: FAIL {master} has no pin {pin}")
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
                raise SystemExit(f"derive: FAIL {instance}/{input_pin} is not connected")
            if input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                pending.append(input_net)
        return (None, pending) if pending else (evaluate(function, inputs), [])

    def pin_value(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            raise SystemExit(f"derive: FAIL {instance}/{pin} is not connected")
        return self.value(net)

    # Follow a clock pin back to its port through buffers and clock gates
    def clock_path(self, instance, pin):
        gates = []
        net = self.pin_net[instance, pin]
        for depth in range(64):
            driver = self.driver.get(net)
            if driver is None:
                raise SystemExit(f"derive: FAIL clock of {instance} has no driver")
            source, source_pin = driver
            if source == "port":
                return source_pin, gates
            master = self.master(source)
            if self.is_gate(source):
                gates.append(source)
                net = self.pin_net[source, "CLK"]
            elif not self.is_leaf(source) and names_in(self.pin(master, source_pin)["function"]) == ["A"] \
                    and self.pin(master, source_pin)["function"].strip("() ") == "A":
                net = self.pin_net[source, "A"]
            else:
                raise SystemExit(f"derive: FAIL clock of {instance} passes {master}")
        raise SystemExit(f"derive: FAIL clock of {instance} is too deep")

    # The enable with which the clock reaches a register: every gate on its way must be open
    def clock_enable(self, instance, pin="CLK"):
        port, gates = self.clock_path(instance, pin)
        enable = constant(1)
        for gate in gates:
            enable = enable & (self.pin_value(gate, "GATE") | self.pin_value(gate, "SCE"))
        return port, enable

    # The value that a register takes on its next clock edge, with its clock gates
    def next_state(self, instance):
        cell = self.cells[self.master(instance)]
        inputs = {cell["state"]: self.pin_value(instance, "Q")}
        for name in names_in(cell["next_state"]):
            if name != cell["state"]:
                inputs[name] = self.pin_value(instance, name)
        port, enable = self.clock_enable(instance)
        state = evaluate(cell["next_state"], inputs)
        return port, enable, state, inputs[cell["state"]]


CONSTANTS = {signature(constant(0)), signature(constant(1))}


def base(master):
    return re.sub(r'__s(e?df)', r'__\1', re.sub(r'_\d+$', '', master))


# Write a value as a Tcl dict or list
def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "null"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r'[{}\\]', text):
        raise SystemExit(f"derive: FAIL name {text} cannot be written to Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that only the start drives (glob)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    start = Netlist(arguments.start, cells, held)
    changed = Netlist(arguments.changed, cells, held)
    print(f"derive: start netlist {len(start.instances)} cells, changed RTL {len(changed.instances)} cells")

    # Compare the registers
    # A register changed where the value that it takes differs, with its clock gates counted in. Its start
    # clock is kept, so the start gate must already hold it wherever the changed design holds it.
    start_registers = {name for name in start.instances if start.is_register(name)}
    changed_registers = {name for name in changed.instances if changed.is_register(name)}
    missing = sorted(start_registers - changed_registers)
    if missing:
        raise SystemExit(f"derive: FAIL registers of the start that the changed RTL lacks: {missing[:8]}")
    new_registers = sorted(changed_registers - start_registers)
    rewired = []
    for name in sorted(changed_registers & start_registers):
        if base(changed.master(name)) != base(start.master(name)):
            raise SystemExit(f"derive: FAIL {name} is a {changed.master(name)} in the changed RTL and a "
                             f"{start.master(name)} in the start")
        start_port, start_enable, start_state, state = start.next_state(name)
        changed_port, changed_enable, changed_state, _ = changed.next_state(name)
        if start_port != changed_port:
            raise SystemExit(f"derive: FAIL {name} is clocked by {changed_port} in the changed RTL")
        target = (changed_enable & changed_state) | (~changed_enable & state)
        cell = cells[changed.master(name)]
        controls = [pin for kind in ("clear", "preset") if cell.get(kind) for pin in names_in(cell[kind])]
        same_controls = all(signature(start.pin_value(name, pin)) == signature(changed.pin_value(name, pin))
                            for pin in controls)
        if signature((start_enable & start_state) | (~start_enable & state)) == signature(target) and same_controls:
            continue
        if np.any(~start_enable & (target ^ state)) or np.any(start_enable & ~changed_enable & (changed_state ^ state)):
            raise SystemExit(f"derive: FAIL {name} would need a clock gate other than its start one")
        data = [pin for pin in names_in(cell["next_state"]) if pin != cell["state"]] + controls
        rewired.extend((name, pin) for pin in data
                       if signature(start.pin_value(name, pin)) != signature(changed.pin_value(name, pin)))
    print(f"derive: {len(changed_registers & start_registers)} registers compared, "
          f"{len({name for name, pin in rewired})} changed, {len(new_registers)} new")

    # Compare the macro inputs and the outputs
    for name, (master, connections) in changed.instances.items():
        if changed.is_leaf(name) and not changed.is_register(name) and not changed.is_gate(name):
            for pin, nets in connections.items():
                if changed.pin(master, pin)["direction"] == "output" or changed.pin(master, pin)["clock"]:
                    continue
                for pin_name in changed.bit_pins(pin, len(nets)):
                    if signature(changed.pin_value(name, pin_name)) != signature(start.pin_value(name, pin_name)):
                        rewired.append((name, pin_name))
    for port, direction in changed.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if direction == "output" and signature(changed.value(port)) != signature(start.value(port)):
            raise SystemExit(f"derive: FAIL output {port} changed; only register and macro inputs are patched")

    # Index the start's nets by their values
    # A net of the changed RTL whose values equal those of a start net is taken from the start, so that
    # only logic that really changed is copied.
    # Every start net of those values is a candidate, and the layout joins the one whose driver is nearest.
    by_signature = defaultdict(list)
    for net, (instance, pin) in start.driver.items():
        if instance == "port" or net in held or start.is_gate(instance):
            continue
        key = signature(start.value(net))
        if key not in CONSTANTS:
            by_signature[key].append([instance, pin])

    # Match the clock gates by the enable with which each passes its clock
    start_gates = {}
    for name in start.instances:
        if start.is_gate(name):
            port, enable = start.clock_enable(name, "CLK")
            enable = enable & (start.pin_value(name, "GATE") | start.pin_value(name, "SCE"))
            start_gates.setdefault((port, signature(enable)), name)

    copied = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        driver = changed.driver.get(net)
        if net in ("const0", "const1") or driver is None:
            raise SystemExit(f"derive: FAIL net {net} of the changed RTL is a literal or has no driver")
        instance, pin = driver
        if instance == "port":
            found = by_signature.get(signature(changed.value(net)))
            result = {"pins": sorted(found)} if found else {"port": pin}
        elif instance in new_registers:
            result = {"net": copy_cell(instance)[pin]}
        elif changed.is_leaf(instance):
            if changed.is_gate(instance):
                raise SystemExit(f"derive: FAIL clock gate {instance} drives data")
            found = by_signature.get(signature(changed.value(net)), [])
            result = {"pins": sorted(found) if [instance, pin] in found else [[instance, pin]]}
        else:
            function = changed.pin(changed.master(instance), pin)["function"]
            found = by_signature.get(signature(changed.value(net)))
            if found and function.strip() not in ("0", "1"):
                result = {"pins": sorted(found)}
            else:
                result = {"net": copy_cell(instance)[pin]}
        references[net] = result
        return result

    def clock_reference(instance, pin):
        net = changed.pin_net[instance, pin]
        driver = changed.driver[net]
        if driver[0] == "port":
            return {"clock_port": driver[1]}
        source = driver[0]
        while not changed.is_gate(source):
            net = changed.pin_net[source, "A"]
            driver = changed.driver[net]
            if driver[0] == "port":
                return {"clock_port": driver[1]}
            source = driver[0]
        port, enable = changed.clock_enable(source, "CLK")
        enable = enable & (changed.pin_value(source, "GATE") | changed.pin_value(source, "SCE"))
        match = start_gates.get((port, signature(enable)))
        if match:
            return {"clock_gate": match}
        return {"net": copy_cell(source)["GCLK"]}

    def copy_cell(instance):
        if instance in copied:
            return copied[instance]["outputs"]
        master, connections = changed.instances[instance]
        keep_name = changed.is_register(instance)
        name = instance if keep_name else arguments.prefix + re.sub(r'\W', '_', instance)
        record = {"name": name, "master": master, "source": instance, "register": keep_name,
                  "gate": changed.is_gate(instance), "pins": {}, "outputs": {}}
        copied[instance] = record
        for pin, nets in connections.items():
            if changed.pin(master, pin)["direction"] == "output":
                for pin_name in changed.bit_pins(pin, len(nets)):
                    record["outputs"][pin_name] = arguments.prefix + re.sub(r'\W', '_', f"{instance}_{pin_name}")
        for pin, nets in connections.items():
            for pin_name in changed.bit_pins(pin, len(nets)):
                if changed.pin(master, pin)["direction"] == "output":
                    record["pins"][pin_name] = {"net": record["outputs"][pin_name]}
                elif changed.pin(master, pin)["clock"]:
                    record["pins"][pin_name] = clock_reference(instance, pin_name)
                elif record["gate"] and pin_name == "SCE":
                    record["pins"][pin_name] = {"scan_enable": True}
                else:
                    record["pins"][pin_name] = reference(changed.pin_net[instance, pin_name])
        return record["outputs"]

    for name in new_registers:
        copy_cell(name)
    connections = [{"instance": name, "pin": pin, "to": reference(changed.pin_net[name, pin])}
                   for name, pin in rewired]

    # Leave out connections to outputs that nothing reads
    read = {json.dumps(ref, sort_keys=True) for record in copied.values() for ref in record["pins"].values()}
    read |= {json.dumps(item["to"], sort_keys=True) for item in connections}
    for record in copied.values():
        for pin, net in record["outputs"].items():
            if not record["register"] and json.dumps({"net": net}, sort_keys=True) not in read:
                record["pins"][pin] = None
        del record["outputs"]

    patch = {"cells": sorted(copied.values(), key=lambda record: record["name"]), "connections": connections}
    with open(arguments.output, "w") as output:
        json.dump(patch, output, indent=1, sort_keys=True)
    with open(re.sub(r'\.json$', '', arguments.output) + ".tcl", "w") as output:
        output.write("# Generated by eco/derive_patch.py\n")
        output.write(f"set patch {tcl_value(patch)}\n")
    for item in connections:
        print(f"derive: reconnect {item['instance']}/{item['pin']}")
    kinds = defaultdict(int)
    for record in copied.values():
        kinds["registers" if record["register"] else "clock gates" if record["gate"] else "logic cells"] += 1
    print(f"derive: {len(copied)} cells to add ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(connections)} pins to reconnect, patch in {arguments.output}")


if __name__ == "__main__":
    main()
