#!/usr/bin/env python3
# =============================================================================
# eco1_cones.py  Fan-in cones of the ECO 1 registers
# =============================================================================
"""Reads the resynthesized netlist and writes the fan-in cone of every
register that the start database lacks, and of each register named with
--changed, as Tcl lists for flow/eco1_edit.tcl.

    eco1_cones.py --netlist NEW.v --start REGISTERS --changed NAME ...
                  [--old CONES --liberty LIB ...] --out FILE

REGISTERS lists the start database's registers, one name a line, without
escapes. CONES holds the logic of the start database in front of the
changed registers, as flow/eco1_edit.tcl writes it: a cone net whose
function of the register outputs equals that of a net there, shown by
evaluating both for every combination of those outputs, ends at that
existing net.
A cone ends at a register output, a macro output or a port, which exist in
the start database under the same names. Synthesis buffers are left out,
as the flow's floorplan removes them too. A cone that reaches a constant or
a cell of unknown direction stops the script."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFFHQN|SDFH|DFF|SDF)")
BUFFER = re.compile(r"^BUF")
MAX_SUPPORT = 16


# =============================================================================
# Netlist
# =============================================================================

def parse(path):
    """Instances of a flat structural netlist: {name: (cell, {pin: net})}."""
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        sys.exit(f"eco1_cones: {path} holds no module")
    ports = {name.strip().lstrip("\\") for name in module.group(2).split(",")}
    instances = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco1_cones: {path} has an assign statement, which this script does not read")
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not cell:
            sys.exit(f"eco1_cones: unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", cell.group(3), flags=re.S):
            pins[pin.group(1)] = pin.group(2)
        instances[cell.group(2).lstrip("\\")] = (cell.group(1), pins)
    return ports, instances


def net_name(text):
    return text.strip().lstrip("\\").strip()


def drivers(instances):
    """{net: (instance, pin)} for every scalar output; macro buses bit by bit."""
    found = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net.startswith("{"):
                if pin.endswith("_out"):
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        found[bit] = (name, f"{pin}[{index}]")
                continue
            if pin in OUTPUT_PINS:
                found[net_name(net)] = (name, pin)
    return found


# =============================================================================
# Functions
# =============================================================================

def liberty_functions(paths, cells):
    """{cell: {output pin: expression}} for the named cells."""
    found = {}
    token = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(2):
                pin = match.group(2)
            elif cell in cells:
                found.setdefault(cell, {})[pin] = match.group(3)
    missing = sorted(cells - set(found))
    if missing:
        sys.exit(f"eco1_cones: no Liberty function for {', '.join(missing)}")
    return found


class Logic:
    """Combinational logic between anchors, evaluated as truth tables."""

    def __init__(self, functions):
        self.functions = functions
        self.gates = {}
        self.anchors = {}
        self.supports = {}

    def support(self, net):
        if net not in self.supports:
            if net in self.anchors:
                self.supports[net] = frozenset([self.anchors[net]])
            elif net in self.gates:
                _cell, inputs, _pin = self.gates[net]
                parts = [self.support(value) for value in inputs.values()]
                self.supports[net] = None if None in parts else frozenset().union(*parts)
            else:
                self.supports[net] = None
        return self.supports[net]

    def signature(self, net):
        """(support, truth table) over the sorted support, or None."""
        support = self.support(net)
        if support is None or len(support) > MAX_SUPPORT:
            return None
        order = sorted(support)
        rows = 1 << len(order)
        mask = (1 << rows) - 1
        patterns = {}
        for index, key in enumerate(order):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, rows, 2 << index):
                pattern |= block << start
            patterns[key] = pattern
        values = {}

        def value(node):
            if node in values:
                return values[node]
            if node in self.anchors:
                result = patterns[self.anchors[node]]
            else:
                cell, inputs, pin = self.gates[node]
                expression = self.functions[cell][pin].replace("!", "~").replace("*", "&").replace("+", "|")
                result = eval(expression, {"__builtins__": {}}, {key: value(net) for key, net in inputs.items()}) & mask
            values[node] = result
            return result

        return (tuple(order), value(net))


def read_old_cones(path):
    """Gates and anchors of the start's logic, as flow/eco1_edit.tcl writes them."""
    gates = {}
    anchors = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                _kind, _instance, master, pin, output, *inputs = fields
                gates[output] = (master, dict(entry.split("=", 1) for entry in inputs), pin)
            elif fields[0] == "anchor":
                _kind, net, kind, where, pin = fields
                anchors[net] = (kind, where, pin)
    return gates, anchors


# =============================================================================
# Cones
# =============================================================================

class Cones:
    def __init__(self, ports, instances, logic=None, reusable=None):
        self.ports = ports
        self.instances = instances
        self.drivers = drivers(instances)
        self.nets = {}
        self.cells = {}
        self.anchors = {}
        self.logic = logic
        self.reusable = reusable or {}
        self.reused = []

    def net(self, text):
        """Cone-local id of a net, following it back to its anchors."""
        name = net_name(text)
        while True:
            if name in self.nets:
                return self.nets[name]
            if name not in self.drivers:
                if name.split("[")[0] not in self.ports:
                    sys.exit(f"eco1_cones: net {name} has no driver")
                return self.anchor(name, ("port", name, ""))
            instance, pin = self.drivers[name]
            cell = self.instances[instance][0]
            if BUFFER.match(cell):
                name = net_name(self.instances[instance][1]["A"])
                continue
            break
        if cell.startswith("TIE"):
            sys.exit(f"eco1_cones: a cone reaches the constant {instance} ({cell})")
        if REGISTER.match(cell) or cell.startswith("ICG"):
            return self.anchor(name, ("register", instance, pin))
        if cell.startswith("fakeram"):
            return self.anchor(name, ("macro", instance, pin))
        if self.reusable:
            signature = self.logic.signature(name)
            if signature in self.reusable:
                existing = self.reusable[signature]
                self.reused.append((name, existing, len(signature[0])))
                return self.anchor(name, ("net", existing, ""))
        local = f"n{len(self.nets)}"
        self.nets[name] = local
        inputs = {}
        for cell_pin, net in self.instances[instance][1].items():
            if cell_pin in OUTPUT_PINS:
                continue
            if net.startswith("{"):
                sys.exit(f"eco1_cones: {instance} ({cell}) has a bus input")
            inputs[cell_pin] = self.net(net)
        self.cells[instance] = (cell, inputs, pin, local)
        return local

    def anchor(self, name, where):
        local = f"n{len(self.nets)}"
        self.nets[name] = local
        self.anchors[local] = where
        return local


def netlist_logic(instances, found, ports, functions):
    """The netlist as Logic, with register, macro and port outputs as anchors."""
    logic = Logic(functions)
    for net, (instance, pin) in found.items():
        cell, pins = instances[instance]
        if REGISTER.match(cell) or cell.startswith(("ICG", "fakeram")):
            logic.anchors[net] = instance if pin == "QN" else f"{instance}/{pin}"
        elif cell in functions:
            logic.gates[net] = (cell, {key: net_name(value) for key, value in pins.items() if key not in OUTPUT_PINS}, pin)
    for port in ports:
        if port not in found:
            logic.anchors[port] = f"port {port}"
    return logic


def clock_source(instances, found, net):
    """The port or clock gate that clocks a register, through buffers."""
    name = net_name(net)
    for _ in range(64):
        if name not in found:
            return ("port", name)
        instance, _pin = found[name]
        cell = instances[instance][0]
        if cell.startswith("ICG"):
            return ("gate", instance)
        if not BUFFER.match(cell):
            sys.exit(f"eco1_cones: clock net {name} is driven by {instance} ({cell})")
        name = net_name(instances[instance][1]["A"])
    sys.exit(f"eco1_cones: clock net {net} does not end")


def tcl(word):
    word = str(word)
    if re.fullmatch(r"[\w.:/-]+", word):
        return word
    if "{" in word or "}" in word or word.endswith("\\"):
        sys.exit(f"eco1_cones: name {word} cannot be written as a Tcl word")
    return "{" + word + "}"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--start", required=True, help="registers of the start database")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state changed")
    parser.add_argument("--old", help="start logic in front of the changed registers")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the cell functions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports, instances = parse(arguments.netlist)
    registers = {name for name, (cell, _pins) in instances.items() if REGISTER.match(cell)}
    with open(arguments.start) as file:
        start_registers = {line.strip() for line in file if line.strip()}
    added = sorted(registers - start_registers)
    lost = sorted(start_registers - registers)
    if lost:
        sys.exit(f"eco1_cones: {len(lost)} registers of the start are not in the netlist, e.g. {lost[0]}")

    changed = []
    for prefix in arguments.changed:
        matches = [name for name in registers if name == prefix or name.startswith(prefix + "$")]
        if len(matches) != 1:
            sys.exit(f"eco1_cones: --changed {prefix} matches {len(matches)} registers")
        changed.append(matches[0])
    if not added and not changed:
        sys.exit("eco1_cones: nothing to patch")

    # Nets of the start that the cones may end at, by function
    logic = None
    reusable = {}
    if arguments.old:
        old_gates, old_anchors = read_old_cones(arguments.old)
        cells = {cell for cell, _pins in instances.values()} | {master for master, _inputs, _pin in old_gates.values()}
        functions = liberty_functions(arguments.liberty, {cell for cell in cells if not REGISTER.match(cell)
                                                          and not cell.startswith(("ICG", "fakeram", "TIE"))})
        old = Logic(functions)
        old.gates = old_gates
        for net, (kind, where, pin) in old_anchors.items():
            old.anchors[net] = where if kind == "register" and pin == "QN" else f"{kind} {where}/{pin}"
        for net in old_gates:
            signature = old.signature(net)
            if signature is not None:
                reusable.setdefault(signature, net)
        logic = netlist_logic(instances, drivers(instances), ports, functions)

    cones = Cones(ports, instances, logic, reusable)
    found = cones.drivers
    targets = []
    for name in added + changed:
        cell, pins = instances[name]
        if set(pins) != {"CLK", "D", "QN"}:
            sys.exit(f"eco1_cones: {name} ({cell}) is not a plain flop")
        targets.append((name, "new" if name in added else "changed", clock_source(instances, found, pins["CLK"]),
                        cones.net(pins["D"]), cones.net(pins["QN"]) if name in added else ""))

    # A new register's output is an anchor of the cones that read it
    for name, kind, _clock, _d, q in targets:
        if kind == "new" and cones.anchors.get(q) != ("register", name, "QN"):
            sys.exit(f"eco1_cones: output of {name} is not read as a register output")

    with open(arguments.out, "w") as out:
        out.write("# Fan-in cones of the ECO 1 registers, written by scripts/eco1_cones.py\n")
        out.write(f"# from {arguments.netlist}, not to be edited\n\n")
        out.write("# register, new or changed, clock source, D net, QN net\n")
        out.write("set eco1_targets {\n")
        for name, kind, clock, d, q in targets:
            out.write(f"    {{{tcl(name)} {kind} {{{clock[0]} {tcl(clock[1])}}} {d} {tcl(q)}}}\n")
        out.write("}\n\n")
        out.write("# synthesized name, master, output pin and net, input pins and nets\n")
        out.write("set eco1_cells {\n")
        for name, (cell, inputs, pin, local) in cones.cells.items():
            pairs = " ".join(f"{key} {value}" for key, value in sorted(inputs.items()))
            out.write(f"    {{{tcl(name)} {cell} {pin} {local} {{{pairs}}}}}\n")
        out.write("}\n\n")
        out.write("# cone net, kind, instance or port, pin\n")
        out.write("set eco1_anchors {\n")
        for local, (kind, where, pin) in cones.anchors.items():
            out.write(f"    {{{local} {kind} {tcl(where)} {tcl(pin)}}}\n")
        out.write("}\n")

    for name, existing, count in cones.reused:
        print(f"eco1_cones: {name} ends at the start's net {existing}, equal over all {1 << count} "
              f"combinations of its {count} register outputs")
    kinds = Counter(cell for cell, _inputs, _pin, _local in cones.cells.values())
    print(f"eco1_cones: {len(added)} new and {len(changed)} changed registers, {len(cones.cells)} gates "
          f"({', '.join(f'{count} {cell}' for cell, count in sorted(kinds.items()))}), "
          f"{len(cones.anchors)} anchors")


if __name__ == "__main__":
    main()
