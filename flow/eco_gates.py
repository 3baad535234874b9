#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

SPARE_TYPES = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_2", "sg13g2_and2_1", "sg13g2_or2_1",
               "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]

# Yosys's single-bit gates as Verilog expressions
GATES = {
    "$_BUF_": "{A}", "$_NOT_": "~{A}", "$_AND_": "{A} & {B}", "$_OR_": "{A} | {B}",
    "$_XOR_": "{A} ^ {B}", "$_XNOR_": "~({A} ^ {B})", "$_NAND_": "~({A} & {B})",
    "$_NOR_": "~({A} | {B})", "$_ANDNOT_": "{A} & ~{B}", "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}", "$_NMUX_": "~({S} ? {B} : {A})", "$_AOI3_": "~(({A} & {B}) | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})", "$_AOI4_": "~(({A} & {B}) | ({C} & {D}))",
    "$_OAI4_": "~(({A} | {B}) & ({C} | {D}))",
}
REGISTER_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"ECO GATES FAIL {message}", file=sys.stderr)
    sys.exit(1)


def yosys(script, work, name):
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        handle.write(script + "\n")
    run = subprocess.run(["yosys", "-q", "-s", path], capture_output=True, text=True)
    return run.returncode == 0, run.stderr.strip()[-800:]


def liberty_cells(path):
    """Cell name to (output pins, sequential) from a Liberty file."""
    cells = {}
    text = open(path).read()
    starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for k, match in enumerate(starts):
        body = text[match.end():starts[k + 1].start() if k + 1 < len(starts) else len(text)]
        outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body)
        sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
        cells[match.group(1)] = (set(outputs), sequential)
    return cells


def read_netlist(path, top):
    """Instances of a module: name -> (type, {pin: net}), and its net aliases."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        kind, name, pins = match.groups()
        if kind in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        instances[name.lstrip("\\")] = (kind, {pin: net.strip().lstrip("\\").strip()
                                               for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    return instances, aliases


def port_name(register):
    return "r_" + re.sub(r"\W+", "_", register).strip("_")


# RTL CONE
class RtlDesign:
    """The unit, synthesized to single-bit gates with A0's generic steps."""

    def __init__(self, data, instance):
        self.instance = instance
        self.cells = data["cells"]
        self.names = data["netnames"]
        self.driver = {}
        self.register = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    self.driver[bit] = name
                    if cell["type"].startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH")):
                        match = REGISTER_NAME.match(name)
                        if not match:
                            fail(f"register cell {name} does not carry its RTL name")
                        self.register[bit] = f"{instance}.{match.group(1)}"

    def bit(self, name):
        if name not in self.names or len(self.names[name]["bits"]) != 1:
            fail(f"the unit has no one-bit signal {name}")
        return self.names[name]["bits"][0]

    def cone(self, root, cuts):
        """The gates between a bit and the registers and cut bits that it depends on."""
        gates = []
        leaves = {}
        stack = [root]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in ("0", "1"):
                continue
            seen.add(bit)
            if bit in cuts and bit != root:
                leaves[bit] = cuts[bit]
                continue
            if bit in self.register:
                leaves[bit] = self.register[bit]
                continue
            if bit not in self.driver:
                fail(f"bit {bit} in the cone is driven from outside the unit")
            name = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] not in GATES:
                fail(f"cell {name} of type {cell['type']} in the cone")
            gates.append(name)
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack.extend(bits)
        return gates, leaves

    def module(self, name, root, gates, leaves, output="change", invert=False, inverted=()):
        def signal(bit):
            if bit in ("0", "1"):
                return f"1'b{bit}"
            if bit in leaves:
                return ("~" if leaves[bit] in inverted else "") + port_name(leaves[bit])
            return f"n{bit}"
        lines = [f"module {name}({', '.join(sorted(set(port_name(v) for v in leaves.values())) + [output])});"]
        lines += [f"  input {p};" for p in sorted(set(port_name(v) for v in leaves.values()))]
        lines.append(f"  output {output};")
        for gate in gates:
            cell = self.cells[gate]
            bit = cell["connections"]["Y"][0]
            lines.append(f"  wire n{bit};")
        for gate in gates:
            cell = self.cells[gate]
            pins = {port: signal(bits[0]) for port, bits in cell["connections"].items() if port != "Y"}
            lines.append(f"  assign n{cell['connections']['Y'][0]} = {GATES[cell['type']].format(**pins)};")
        lines.append(f"  assign {output} = {'~' if invert else ''}{signal(root) if root in leaves else 'n' + str(root)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


# A0 MATCH OF A CUT
def drivers(instances, cells):
    driver = {}
    for name, (kind, pins) in instances.items():
        if kind in cells:
            for pin, value in pins.items():
                if pin in cells[kind][0]:
                    driver[value] = (name, pin)
    return driver


def a0_cone(instances, aliases, cells, driver, net):
    """The cells of A0's netlist between a net and the registers it depends on."""

    def resolve(value):
        while value in aliases:
            value = aliases[value]
        return value

    gates = []
    leaves = {}
    stack = [resolve(net)]
    seen = set()
    while stack:
        value = stack.pop()
        if value in seen:
            continue
        seen.add(value)
        if value not in driver:
            return None, None
        name, pin = driver[value]
        kind, pins = instances[name]
        if cells[kind][1]:
            match = REGISTER_NAME.match(name)
            if not match or pin != "Q":
                return None, None
            leaves[value] = match.group(1)
            continue
        if kind.startswith("sg13g2_tie"):
            return None, None
        gates.append(name)
        stack.extend(resolve(v) for p, v in pins.items() if p not in cells[kind][0])
        if len(gates) > 400:
            return None, None
    return gates, leaves


def a0_module(name, instances, gates, leaves, net):
    local = {}

    def signal(value):
        if value in leaves:
            return port_name(leaves[value])
        if value == net:
            return "change"
        return local.setdefault(value, f"n_{len(local)}")

    body = []
    for k, gate in enumerate(gates):
        kind, pins = instances[gate]
        body.append(f"  {kind} c_{k} ({', '.join(f'.{p}({signal(v)})' for p, v in sorted(pins.items()))});")
    ports = sorted(set(port_name(v) for v in leaves.values()))
    return (f"module {name}({', '.join(ports + ['change'])});\n" + "".join(f"  input {p};\n" for p in ports)
            + "  output change;\n" + "".join(f"  wire {w};\n" for w in local.values()) + "\n".join(body) + "\nendmodule\n")


def proves_equal(work, tag, liberty, gold, gate):
    with open(os.path.join(work, f"{tag}_gold.v"), "w") as handle:
        handle.write(gold)
    with open(os.path.join(work, f"{tag}_gate.v"), "w") as handle:
        handle.write(gate)
    ok, _ = yosys("\n".join([
        f"read_liberty -overwrite -ignore_miss_func {liberty}",
        f"read_verilog {os.path.join(work, tag + '_gold.v')}",
        f"read_verilog {os.path.join(work, tag + '_gate.v')}",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "sat -verify -prove-asserts miter",
    ]), work, f"{tag}_proof.ys")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the patched design's RTL files")
    parser.add_argument("--top", default="mbaff")
    parser.add_argument("--instance", required=True, help="the unit that holds the change")
    parser.add_argument("--net", required=True, help="the unit's signal whose cone is the change")
    parser.add_argument("--cut", action="append", default=[], help="a unit signal read from A0 as it is")
    parser.add_argument("--a0-netlist", help="A0's final netlist, where the cuts are found")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="a macro's Liberty, for reading the RTL")
    parser.add_argument("--output", required=True, help="the patch's output line, KIND WHAT")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()
    files = args.rtl.split()
    for path in files + [args.liberty] + args.macro_liberty + ([args.a0_netlist] if args.cut else []):
        if not path or not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(args.work, exist_ok=True)
    cells = liberty_cells(args.liberty)

    # GENERIC SYNTHESIS OF THE UNIT
    # The patched design is read whole, so the unit gets its parameters from the top, and
    # the unit alone goes through the generic steps of flow/synth.tcl, which name registers.
    read = [f"read_liberty -lib {path}" for path in [args.liberty] + args.macro_liberty] + [
        f"read_slang --top {args.top} --keep-hierarchy -D SYNTHESIS --ignore-assertions {' '.join(files)}",
        f"hierarchy -top {args.top}"]
    ok, message = yosys("\n".join(read + [f"tee -q -o {os.path.join(args.work, 'modules.txt')} ls"]), args.work, "modules.ys")
    if not ok:
        fail(f"reading the patched RTL failed: {message}")
    units = [line.strip() for line in open(os.path.join(args.work, "modules.txt"))
             if line.strip().endswith(f"${args.top}.{args.instance}")]
    if len(units) != 1:
        fail(f"no single module elaborated for {args.instance}: {units}")
    ok, message = yosys("\n".join(read + [
        f"hierarchy -top {units[0]}",
        "proc",
        "memory -nowiden",
        "synth -noabc -flatten",
        "rename -wire t:$_*DFF*",
        "opt",
        f"write_json {os.path.join(args.work, 'unit.json')}",
    ]), args.work, "unit.ys")
    if not ok:
        fail(f"generic synthesis of {args.instance} failed: {message}")
    data = json.load(open(os.path.join(args.work, "unit.json")))["modules"]
    if units[0] not in data:
        fail(f"the generic netlist has no module {units[0]}")
    design = RtlDesign(data[units[0]], args.instance)

    # CUTS IN A0
    cut_bits = {}
    cut_pins = {}
    inverted = set()
    if args.cut:
        instances, aliases = read_netlist(args.a0_netlist, args.top)
        driver = drivers(instances, cells)
    for cut in args.cut:
        bit = design.bit(cut)
        gates, leaves = design.cone(bit, {})
        support = set(leaves.values())
        gold = design.module("gold", bit, gates, leaves)
        matches = []
        for name, (kind, pins) in instances.items():
            if not name.startswith(args.instance + ".") or kind not in cells or cells[kind][1]:
                continue
            if kind.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_tie")):
                continue
            for pin, net in pins.items():
                if pin not in cells[kind][0]:
                    continue
                a0_gates, a0_leaves = a0_cone(instances, aliases, cells, driver, net)
                if a0_gates is None or set(a0_leaves.values()) != support:
                    continue
                gate = a0_module("gate", instances, a0_gates, a0_leaves, net)
                if proves_equal(args.work, f"cut_{cut}", args.liberty, gold, gate):
                    matches.append((f"{name}/{pin}", False))
                elif proves_equal(args.work, f"cut_{cut}", args.liberty,
                                  design.module("gold", bit, gates, leaves, invert=True), gate):
                    matches.append((f"{name}/{pin}", True))
        if len(matches) != 1:
            fail(f"{len(matches)} nets of A0 compute {cut} or its inverse: {matches}")
        cut_bits[bit] = f"cut:{cut}"
        cut_pins[cut] = matches[0][0]
        if matches[0][1]:
            inverted.add(f"cut:{cut}")
        print(f"eco_gates: {cut} is {'the inverse of ' if matches[0][1] else ''}{matches[0][0]} in A0")

    # CONE OF THE CHANGE
    root = design.bit(args.net)
    gates, leaves = design.cone(root, cut_bits)
    if not gates:
        fail(f"the cone of {args.net} is empty")
    # A cut that A0 holds inverted is read as it is and inverted in the cone; loads taken
    # from such a net expect the inverse of the change's signal.
    flip = any(f"cut:{cut}" in inverted and f"cut:{cut}" in args.output.split() for cut in args.cut)
    cone = design.module("eco_cone", root, gates, leaves, invert=flip, inverted=inverted)
    with open(os.path.join(args.work, "cone.v"), "w") as handle:
        handle.write(cone)

    # MAPPING
    # ABC stops without a buffer in its library, so one is offered; a mapping that uses it
    # fails below like any other cell that the spare groups lack.
    offered = SPARE_TYPES + ["sg13g2_buf_1"]
    dont_use = " ".join(f"-dont_use {name}" for name in sorted(cells) if name not in offered)
    ok, message = yosys("\n".join([
        f"read_liberty -overwrite -ignore_miss_func {args.liberty}",
        f"read_verilog {os.path.join(args.work, 'cone.v')}",
        "hierarchy -top eco_cone",
        "synth -top eco_cone -noabc",
        f"abc -liberty {args.liberty} {dont_use}",
        "opt_clean -purge",
        f"write_verilog -noattr -noexpr {os.path.join(args.work, 'mapped.v')}",
    ]), args.work, "map.ys")
    if not ok:
        fail(f"mapping failed: {message}")
    mapped_text = open(os.path.join(args.work, "mapped.v")).read().replace("module eco_cone", "module gate", 1)
    if not proves_equal(args.work, "change", args.liberty, cone.replace("module eco_cone", "module gold", 1), mapped_text):
        fail("the mapped gates differ from the cone")
    mapped, mapped_aliases = read_netlist(os.path.join(args.work, "mapped.v"), "eco_cone")
    for name, (kind, pins) in mapped.items():
        if kind not in SPARE_TYPES:
            fail(f"the mapped cone uses {kind}, which no spare group has")

    # PATCH
    # Gates are written in order of their inputs, so that each reads only signals above it.
    def canonical(net):
        seen = set()
        while net in mapped_aliases and net not in seen:
            seen.add(net)
            net = mapped_aliases[net]
        return net

    leaf_of_port = {port_name(value): value for value in leaves.values()}
    producer = {}
    for name, (kind, pins) in mapped.items():
        for pin, net in pins.items():
            if pin in cells[kind][0]:
                producer[canonical(net)] = name
    names = {}
    order = []

    def visit(name):
        if name in names:
            return
        kind, pins = mapped[name]
        for pin, net in pins.items():
            if pin not in cells[kind][0] and canonical(net) in producer:
                visit(producer[canonical(net)])
        names[name] = f"g{len(order) + 1}"
        order.append(name)

    output_net = canonical("change")
    if output_net not in producer:
        fail("the mapped cone's output is not driven by a gate")
    for name in sorted(mapped):
        visit(name)

    def short_name(leaf):
        if leaf.startswith("cut:"):
            return leaf[4:]
        return re.sub(r"\W+", "_", leaf.split(".", 1)[-1]).strip("_")

    def source(net):
        net = canonical(net)
        if net in leaf_of_port:
            return short_name(leaf_of_port[net])
        if net in producer:
            return names[producer[net]]
        fail(f"mapped net {net} has no source")

    used = {}
    counts = {}
    for name in order:
        kind, pins = mapped[name]
        counts[kind] = counts.get(kind, 0) + 1
        for pin, net in pins.items():
            if pin not in cells[kind][0] and canonical(net) in leaf_of_port:
                leaf = leaf_of_port[canonical(net)]
                used[short_name(leaf)] = leaf
    output = args.output
    for cut, pin in cut_pins.items():
        output = output.replace(f"cut:{cut}", pin)
    with open(args.patch, "w") as handle:
        handle.write(f"# Generated by flow/eco_gates.py (make eco-gates) from the cone of {args.instance}.{args.net}\n"
                     f"# in the patched RTL: {len(gates)} generic gates there, {len(order)} spare gates here.\n\n")
        handle.write("# A0 SIGNALS\n")
        for label in sorted(used):
            leaf = used[label]
            if leaf.startswith("cut:"):
                handle.write(f"input {label} pin {cut_pins[leaf[4:]]}\n")
            else:
                handle.write(f"input {label} register {leaf}\n")
        handle.write("\n# SPARE GATES\n")
        for name in order:
            kind, pins = mapped[name]
            inputs = " ".join(f"{pin} {source(net)}" for pin, net in sorted(pins.items()) if pin not in cells[kind][0])
            handle.write(f"gate {names[name]} {kind} {inputs}\n")
        handle.write("\n# CONNECTION TO A0\n")
        handle.write(f"output {names[producer[output_net]]} {output}\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"eco_gates: {args.instance}.{args.net}: {len(gates)} generic gates, {len(order)} spare gates ({summary})")


if __name__ == "__main__":
    main()
