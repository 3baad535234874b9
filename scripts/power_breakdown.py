import argparse
import math
import re
import sys
from collections import defaultdict

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_HEADER = ["kind", "tree", "instance", "cell", "level", "zone", "gated", "pin"]
BANK_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
LINE_CELL = "RM_IHPSG13_1P_256x48_c2_bm_bist"
FLOP = re.compile(r"^sg13g2_s?df")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
ZONES = ["trunk", "north_band", "south_band", "east_column", "west_channel",
         "channel_0", "channel_1", "channel_2", "channel_3", "line_memory"]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: cannot parse '{line}'")
        rows.append(fields)
    return rows


def read_power(path):
    power = {}
    for fields in read_table(path, INSTANCE_HEADER):
        name, cell = fields[0], fields[1]
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}: cannot parse the power of {name}")
        if any(math.isnan(value) or math.isinf(value) for value in values):
            fail(f"{path}: {name} has power {fields[2:]}")
        power[name] = (cell, *values)
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_clock(path):
    cells = {}
    sinks = {}
    for fields in read_table(path, CLOCK_HEADER):
        kind, tree, name, cell, level, zone, gated, pin = fields
        # The database escapes brackets in names that are not bus bits, and OpenSTA does not.
        name = name.replace("\\", "")
        if kind not in ("cell", "sink") or tree not in ("clk", "ring_clk") or gated not in ("0", "1") \
                or not level.isdigit():
            fail(f"{path}: cannot parse the entry of {name}")
        entry = {"tree": tree, "cell": cell, "level": int(level), "zone": zone, "gated": gated == "1", "pin": pin}
        (cells if kind == "cell" else sinks)[name] = entry
    return cells, sinks


def read_report_total(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", line)
            if match:
                return float(match.group(4))
    fail(f"{path} has no Total line")


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if "." in name:
        return name.split(".")[0]
    return "top level"


class Sum:
    def __init__(self):
        self.cells = 0
        self.gated = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, values, gated=False):
        self.cells += 1
        self.gated += int(gated)
        self.internal += values[1]
        self.switching += values[2]
        self.leakage += values[3]
        self.total += values[4]


def table(title, groups, order=None, gated=False):
    lines = [title]
    heading = f"  {'':46s} {'cells':>6s}"
    if gated:
        heading += f" {'gated':>6s}"
    lines.append(heading + f" {'internal':>9s} {'switching':>9s} {'total':>9s}  (mW)")
    keys = order if order is not None else sorted(groups)
    for key in keys:
        if key not in groups:
            continue
        group = groups[key]
        row = f"  {str(key):46s} {group.cells:6d}"
        if gated:
            row += f" {group.gated:6d}"
        lines.append(row + f" {group.internal * 1e3:9.2f} {group.switching * 1e3:9.2f} {group.total * 1e3:9.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("instances")
    parser.add_argument("clock_cells")
    parser.add_argument("report_power")
    parser.add_argument("output")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    clock_cells, sinks = read_clock(arguments.clock_cells)
    for name in list(clock_cells) + list(sinks):
        if name not in power:
            fail(f"clock network instance {name} has no power entry")

    # GROUPS
    summary = defaultdict(Sum)
    zones = defaultdict(Sum)
    levels = defaultdict(Sum)
    types = defaultdict(Sum)
    flops = defaultdict(Sum)
    memories = defaultdict(Sum)
    logic = defaultdict(Sum)
    for name, values in power.items():
        cell = values[0]
        if name in clock_cells:
            entry = clock_cells[name]
            if entry["tree"] == "ring_clk":
                summary["ring_clk tree"].add(values)
            elif cell.startswith("sg13g2_slgcp"):
                summary["clk gates"].add(values)
            else:
                summary["clk tree buffers and delay cells"].add(values)
                zones[entry["zone"]].add(values)
                levels[entry["level"]].add(values)
                types[cell].add(values)
        elif cell == BANK_CELL:
            summary["banks"].add(values)
            memories[name].add(values)
        elif cell == LINE_CELL:
            summary["line memory"].add(values)
            memories[name].add(values)
        elif FLOP.match(cell):
            entry = sinks.get(name)
            if entry is None:
                fail(f"flop {name} is reached by no clock tree")
            if entry["tree"] == "ring_clk":
                summary["flops on ring_clk"].add(values)
            elif entry["gated"]:
                summary["flops on clk, gated"].add(values, gated=True)
            else:
                summary["flops on clk, ungated"].add(values)
            flops[unit_of(name)].add(values, gated=entry["gated"])
        else:
            summary["other logic"].add(values)
            logic["fill, decap and diodes" if PHYSICAL.match(cell) else unit_of(name)].add(values)
    for cell in types:
        if not re.match(r"^sg13g2_(buf|dlygate|inv)", cell):
            fail(f"clock tree cell type {cell} is neither a buffer, an inverter nor a delay cell")

    # CHECK AGAINST THE TOOL'S TOTAL
    everything = Sum()
    for group in summary.values():
        everything.internal += group.internal
        everything.switching += group.switching
        everything.leakage += group.leakage
        everything.total += group.total
        everything.cells += group.cells
    reported = read_report_total(arguments.report_power)
    if abs(everything.total - reported) > 0.001 * reported:
        fail(f"instance powers add up to {everything.total * 1e3:.3f} mW, report_power gives {reported * 1e3:.3f} mW")
    summary["total"] = everything

    # REPORT
    clock = Sum()
    for key in ("clk tree buffers and delay cells", "ring_clk tree"):
        group = summary.get(key, Sum())
        clock.cells += group.cells
        clock.internal += group.internal
        clock.switching += group.switching
        clock.total += group.total
    all_flops = sum(flops[unit].cells for unit in flops)
    gated_flops = sum(flops[unit].gated for unit in flops)
    lines = [f"POWER BREAKDOWN {arguments.stage}: typical corner, {arguments.parasitics} parasitics, "
             f"workload activity"]
    lines += table("SUMMARY", summary, order=[
        "clk tree buffers and delay cells", "clk gates", "ring_clk tree", "flops on clk, gated",
        "flops on clk, ungated", "flops on ring_clk", "banks", "line memory", "other logic", "total"])
    lines.append(f"  both trees' buffers and delay cells: {clock.cells} cells, {clock.total * 1e3:.2f} mW")
    lines.append(f"  flops: {all_flops}, of which gated {gated_flops} ({100.0 * gated_flops / max(all_flops, 1):.1f}%)")
    lines.append("")
    lines += table("CLK TREE BY ZONE", zones, order=ZONES + sorted(set(zones) - set(ZONES)))
    lines.append("")
    lines += table("CLK TREE BY LEVEL", levels)
    lines.append("")
    lines += table("CLK TREE BY CELL TYPE", types)
    lines.append("")
    lines += table("FLOPS BY UNIT", flops, gated=True)
    lines.append("")
    lines += table("SRAMS", memories)
    lines.append("")
    lines += table("OTHER LOGIC BY UNIT", logic)
    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")


main()
