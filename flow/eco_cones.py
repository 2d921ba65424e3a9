#!/usr/bin/env python3
"""Functional ECO cones"""
import argparse
import glob
import gzip
import os
import re
import sys

FLOP_SUFFIX = re.compile(r"\$_\w+$")


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def register_name(instance):
    return FLOP_SUFFIX.sub("", instance)


# Read pin directions from Liberty
def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = directions.setdefault(name, {})
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                # Skip nested groups (memory_write, timing) to the pin's own direction
                depth, index = 1, pin.end()
                while depth and index < len(body):
                    if body[index] == "{":
                        depth += 1
                    elif body[index] == "}":
                        depth -= 1
                    elif depth == 1 and body.startswith("direction", index):
                        found = re.match(r"direction\s*:\s*\"?(\w+)", body[index:])
                        pins.setdefault(pin.group(2), found.group(1))
                    index += 1
    return directions


# Parse a flat structural netlist written by Yosys or OpenROAD
def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):]
    cells = {}
    assigns = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(,|$)", connections, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip() for net in value[1:-1].split(",") if net.strip()]
                width = len(nets)
                for index, net in enumerate(nets):
                    pins[f"{pin.group(1)}[{width - 1 - index}]"] = clean(net)
            elif value:
                pins[pin.group(1)] = clean(value)
        cells[name] = (master, pins)
    return cells, assigns, ports


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


# Cell function of an ASAP7 master: its name without drive strength and threshold voltage
def cell_function(master):
    found = re.match(r"([A-Z]+[0-9]*?)(x|xp)\d", master)
    return found.group(1) if found else master


SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR")
REUSE_MAX_LOADS = 4
REUSE_BUFFER = "BUFx4_ASAP7_75t_L"


# Structural signatures of a netlist's nets, for matching the patched cones against the start
# Two nets with the same signature compute the same function of the same registers, macros,
# ports and constants: a signature is the cell function, the output pin, and the signatures of
# the inputs (sorted where the inputs are interchangeable, and within each group of an AO or OA
# cell). Buffers pass their input's signature on, and an inverter of an inverter gives back its
# input's. Signatures are interned as integers.
class Signatures:
    def __init__(self, directions):
        self.directions = directions
        self.intern = {}
        self.leaves = set()
        self.inverse = {}

    def number(self, key, leaf=False):
        value = self.intern.setdefault(key, len(self.intern))
        if leaf:
            self.leaves.add(value)
        return value

    def of_netlist(self, cells, root, driver, is_flop):
        memo = {}

        def sign(start):
            # Iterative post-order walk, so that deep cones do not exhaust the stack
            stack = [(root(start), False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo and memo[net] is not None:
                    continue
                if net not in driver:
                    constant = net in ("1'b0", "1'b1")
                    memo[net] = self.number(("constant" if constant else "undriven", net), True)
                    continue
                name, pin = driver[net]
                if name == "port":
                    memo[net] = self.number(("port", pin), True)
                    continue
                master, pins = cells[name]
                if is_flop(master):
                    memo[net] = self.number(("register", register_name(name), pin), True)
                    continue
                if master.startswith("fake"):
                    memo[net] = self.number(("macro", name, pin), True)
                    continue
                inputs = [(input_pin, root(input_net)) for input_pin, input_net in pins.items()
                          if self.directions[master][re.sub(r"\[\d+\]$", "", input_pin)] == "input"]
                if not expanded:
                    if net in memo:
                        fail(f"combinational loop through net {net}")
                    memo[net] = None
                    stack.append((net, True))
                    stack.extend((input_net, False) for _, input_net in inputs if input_net not in memo)
                    continue
                function = cell_function(master)
                values = [(input_pin, memo[input_net]) for input_pin, input_net in inputs]
                if function in ("BUF", "HB") and len(values) == 1:
                    memo[net] = values[0][1]
                elif function == "INV" and len(values) == 1 and values[0][1] in self.inverse:
                    memo[net] = self.inverse[values[0][1]]
                else:
                    if function.rstrip("0123456789") in SYMMETRIC:
                        key = (function, pin, tuple(sorted(value for _, value in values)))
                    else:
                        groups = {}
                        for input_pin, value in values:
                            groups.setdefault(re.sub(r"\d+$", "", input_pin), []).append(value)
                        key = (function, pin, tuple(sorted((group, tuple(sorted(v))) for group, v in groups.items())))
                    memo[net] = self.number(key)
                    if function == "INV" and len(values) == 1:
                        self.inverse[memo[net]] = values[0][1]
            return memo[root(start)]

        return sign


# Resolve a netlist's assigned aliases to one name and index the driver of each net
def index_netlist(cells, assigns, ports, directions, path):
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        if root(left) != root(right):
            alias[root(left)] = root(right)
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail(f"no Liberty cell {master} for {name} in {path}")
        for pin, net in pins.items():
            direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                fail(f"{master} has no pin {pin} ({name} in {path})")
            if direction == "output":
                net = root(net)
                if net in driver:
                    fail(f"net {net} has two drivers in {path}")
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[root(port)] = ("port", port)
    return root, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="file of changed register patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for pattern in args.liberty:
        libraries += glob.glob(pattern)
    directions = liberty_directions(libraries)
    print(f"eco_cones: pin directions of {len(directions)} cells from {len(libraries)} Liberty files")

    cells, assigns, ports = parse_netlist(args.netlist)
    start_cells, start_assigns, start_ports = parse_netlist(args.start)
    print(f"eco_cones: {len(cells)} cells in {args.netlist}, {len(start_cells)} in {args.start}")

    root, driver = index_netlist(cells, assigns, ports, directions, args.netlist)

    def is_flop(master):
        return master.startswith("DFF") or master.startswith("SDF")

    # Sign every net of the start netlist; a signature keeps the first net whose driver is not
    # a buffer or an inverter pair, else the first net found
    start_root, start_driver = index_netlist(start_cells, start_assigns, start_ports, directions, args.start)
    signatures = Signatures(directions)
    start_sign = signatures.of_netlist(start_cells, start_root, start_driver, is_flop)
    start_net_of = {}
    for net in sorted(start_driver):
        name, pin = start_driver[net]
        if name == "port":
            continue
        value = start_sign(net)
        if value in signatures.leaves:
            continue
        plain = cell_function(start_cells[name][0]) not in ("BUF", "HB", "INV")
        if value not in start_net_of or (plain and not start_net_of[value][2]):
            start_net_of[value] = (name, pin, plain)
    patched_sign = signatures.of_netlist(cells, root, driver, is_flop)
    # Loads of each net of the patched netlist
    patched_loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(re.sub(r"\[\d+\]$", "", pin)) == "input":
                patched_loads[root(net)] = patched_loads.get(root(net), 0) + 1

    start_registers = {register_name(n): n for n, (m, _) in start_cells.items() if is_flop(m)}
    start_macros = {n for n, (m, _) in start_cells.items() if m.startswith("fake")}
    registers = {register_name(n): n for n, (m, _) in cells.items() if is_flop(m)}

    # Pick the registers to build
    with open(args.changed) as handle:
        patterns = [line.split("#", 1)[0].strip() for line in handle]
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in patterns if p]
    changed = sorted(r for r in registers if any(p.match(r) for p in patterns) and r in start_registers)
    for pattern in patterns:
        if not any(pattern.match(r) for r in registers):
            fail(f"changed-register pattern {pattern.pattern} matches no register of the patched netlist")
    added = sorted(r for r in registers if r not in start_registers)
    removed = sorted(r for r in start_registers if r not in registers)
    if removed:
        fail(f"{len(removed)} registers of the start netlist are gone from the patched one: {removed[:5]}")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed registers")

    # Walk each target's fan-in back to registers, macros, ports and the cone's own cells
    copied = {}
    leaves = {}
    stack = []
    for register in added + changed:
        master, pins = cells[registers[register]]
        stack.append(root(pins["D"]))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        if name == "port":
            leaves[net] = {"kind": "port", "name": pin}
            continue
        master, pins = cells[name]
        if is_flop(master):
            register = register_name(name)
            if register in added:
                leaves[net] = {"kind": "new", "register": register}
            else:
                leaves[net] = {"kind": "register", "instance": start_registers[register], "pin": pin}
            continue
        if master.startswith("fake"):
            if name not in start_macros:
                fail(f"macro {name} is not in the start netlist")
            leaves[net] = {"kind": "macro", "instance": name, "pin": pin}
            continue
        # A net that the start netlist already computes is taken from there
        value = patched_sign(net)
        if value in start_net_of:
            start_name, start_pin, _ = start_net_of[value]
            leaves[net] = {"kind": "net", "instance": start_name, "pin": start_pin}
            continue
        copied[name] = master
        for input_pin, input_net in pins.items():
            if directions[master][re.sub(r"\[\d+\]$", "", input_pin)] == "input":
                stack.append(root(input_net))

    # Check that the new registers feed only the copied cones and the targets
    targets = {registers[r] for r in added + changed}
    outputs = {root(cells[registers[r]][1]["QN"]): r for r in added}
    for name, (master, pins) in cells.items():
        if name in copied or name in targets:
            continue
        for pin, net in pins.items():
            net = root(net)
            if net in outputs and directions[master][re.sub(r"\[\d+\]$", "", pin)] == "input":
                fail(f"new register {outputs[net]} feeds {name}, outside the changed registers' cones")

    # A start net that takes more than REUSE_MAX_LOADS loads of the patched netlist drives them
    # through a new buffer: a start driver is sized for its own loads, and address-decode
    # inverters (INVx1) that took 20 to 33 new loads each broke the slew limit on 338 pins
    # (build cfr_engine_eco17).
    # Several nets of the patched netlist can compute what one start net does, so the loads
    # count by start net.
    start_loads = {}
    for net, leaf in leaves.items():
        if leaf["kind"] == "net":
            key = (leaf["instance"], leaf["pin"])
            start_loads[key] = start_loads.get(key, 0) + patched_loads.get(net, 0)
    buffered = sorted(net for net, leaf in leaves.items()
                      if leaf["kind"] == "net" and start_loads[(leaf["instance"], leaf["pin"])] > REUSE_MAX_LOADS)
    buffer_sources = {net: leaves.pop(net) for net in buffered}

    # Number the copied cells and nets
    cell_names = {name: f"eco_cell_{index}" for index, name in enumerate(sorted(copied))}
    nets = {}
    for net in buffered:
        nets[net] = f"eco_net_{len(nets)}"
    for name in sorted(copied):
        for pin, net in cells[name][1].items():
            net = root(net)
            if net not in leaves and net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
    new_registers = []
    for register in added:
        master, pins = cells[registers[register]]
        qn = root(pins["QN"])
        if qn not in nets:
            nets[qn] = f"eco_net_{len(nets)}"
        new_registers.append({"name": registers[register], "register": register, "master": master,
                              "d": root(pins["D"]), "qn": qn, "clock": root(pins["CLK"])})
    changed_registers = [{"name": start_registers[r], "register": r, "d": root(cells[registers[r]][1]["D"])}
                         for r in changed]

    def endpoint(net):
        leaf = leaves.get(net)
        if leaf is None or leaf["kind"] == "new":
            return [nets[net]] if leaf is None else [nets[net]]
        if leaf["kind"] == "port":
            return ["port", leaf["name"]]
        return [leaf["kind"], leaf["instance"], leaf["pin"]]

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    for register in new_registers:
        if register["clock"] != "clk_cfr":
            fail(f"{register['register']} is clocked by {register['clock']}, not clk_cfr")

    # Write the patch as Tcl lists for the ECO stage
    # An endpoint is {NET} for a net of the patch, {register INSTANCE PIN} or {macro INSTANCE PIN}
    # for an output of the start database, or {port NAME}.
    lines = ["# Generated by flow/eco_cones.py from the patched synthesis",
             f"set eco_nets {tcl(sorted(nets.values()))}",
             "set eco_cells {"]
    for name in sorted(copied):
        pins = []
        for pin, net in sorted(cells[name][1].items()):
            pins += [pin, endpoint(root(net))]
        lines.append("    " + tcl([cell_names[name], copied[name], pins, name]))
    for index, net in enumerate(buffered):
        source = buffer_sources[net]
        lines.append("    " + tcl([f"eco_buffer_{index}", REUSE_BUFFER,
                                   ["A", ["net", source["instance"], source["pin"]], "Y", [nets[net]]],
                                   "reused start net"]))
    lines.append("}")
    lines.append("set eco_new_registers {")
    for register in new_registers:
        lines.append("    " + tcl([register["name"], register["master"], endpoint(register["d"]), nets[register["qn"]]]))
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for register in changed_registers:
        lines.append("    " + tcl([register["name"], endpoint(register["d"])]))
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    print(f"eco_cones: {len(copied)} cells and {len(nets)} nets to copy; cone inputs {kinds}; "
          f"{len(buffered)} reused start nets drive their loads through a new buffer")
    groups = sorted({re.sub(r"\[\d+\]$", "", r) for r in added})
    print(f"eco_cones: new registers {', '.join(groups)}")
    print(f"eco_cones: changed registers {', '.join(changed[:4])}{' ...' if len(changed) > 4 else ''}")
    print(f"eco_cones: patch in {args.out}")


if __name__ == "__main__":
    main()
