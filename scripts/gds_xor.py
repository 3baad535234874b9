import os
import re
import sys
import time

import pya

# Run as: klayout -b -r scripts/gds_xor.py -rd a=A0.gds -rd b=A1.gds -rd summary=FILE
# [-rd differences=XOR.gds] [-rd threads=4] [-rd tile=100]
# Every layer of the two layouts is compared flat, in tiles. Only metal and via masks may
# differ; any other layer that differs fails the check, and so does any error.
def stop(message):
    print(f"XOR FAIL {message}")
    sys.exit(1)

try:
    file_a = globals()["a"]
    file_b = globals()["b"]
    summary_file = globals()["summary"]
except KeyError as missing:
    stop(f"missing argument {missing}")
threads = int(globals().get("threads", "4"))
tile_um = float(globals().get("tile", "100"))
top_name = globals().get("top", "mbaff")
layer_file = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# LAYER NAMES
# Names come from the kit's layer properties. Metal1 and every layer above it may change
# in a metal-only respin.
metal_names = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
if not os.path.isfile(layer_file):
    stop(f"cannot read {layer_file}")
names = {}
for full, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>",
                                        open(layer_file).read()):
    names[(int(layer), int(datatype))] = full
metal_layers = {layer for (layer, datatype), full in names.items() if full.split(".")[0] in metal_names}
if len(metal_layers) != len(metal_names):
    stop(f"the layer properties name {len(metal_layers)} of the {len(metal_names)} metal and via layers")

# LAYOUTS
start = time.time()
layouts = []
for path in (file_a, file_b):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    layout = pya.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        stop(f"{path} has no cell {top_name}")
    layouts.append(layout)
layout_a, layout_b = layouts
if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
    stop(f"database units differ ({layout_a.dbu}, {layout_b.dbu})")
top_a = layout_a.cell(top_name)
top_b = layout_b.cell(top_name)
read_seconds = time.time() - start

layer_keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_keys.add((info.layer, info.datatype))

# XOR BY LAYER
# One pass over the tiles takes every layer, so each tile is read once.
keys = sorted(layer_keys)
results = {}
processor = pya.TilingProcessor()
for n, key in enumerate(keys):
    processor.input(f"a{n}", layout_a, top_a.cell_index(), layout_a.layer(key[0], key[1]))
    processor.input(f"b{n}", layout_b, top_b.cell_index(), layout_b.layer(key[0], key[1]))
    results[key] = pya.Region()
    processor.output(f"x{n}", results[key])
    processor.queue(f"_output(x{n}, a{n} ^ b{n})")
processor.dbu = layout_a.dbu
processor.tile_size(tile_um, tile_um)
processor.threads = threads
start = time.time()
processor.execute("xor")
xor_seconds = time.time() - start
rows = []
for key in keys:
    result = results[key]
    result.merge()
    kind = "metal" if key[0] in metal_layers else "base"
    rows.append((key, names.get(key, "unknown"), kind, result.count(), result.area() * layout_a.dbu * layout_a.dbu))

# SUMMARY
changed = [row for row in rows if row[3] > 0]
base_changed = [row for row in changed if row[2] == "base"]
# A mask is made from a layer's drawing; pins, text and markers make none.
order = list(dict.fromkeys(full.split(".")[0] for full in names.values()))
masks = sorted({row[1].split(".")[0] for row in changed if row[1].endswith(".drawing")},
               key=lambda mask: order.index(mask) if mask in order else len(order))
lines = [f"a {file_a}", f"b {file_b}",
         f"threads {threads}, tiles {tile_um:g} um, read {read_seconds:.1f} s, xor {xor_seconds:.1f} s",
         f"{'layer':<8} {'name':<20} {'kind':<6} {'shapes':>8} {'area_um2':>12}"]
for key, name, kind, count, area in rows:
    lines.append(f"{f'{key[0]}/{key[1]}':<8} {name:<20} {kind:<6} {count:>8} {area:>12.3f}")
lines.append("changed masks: " + (" ".join(masks) if masks else "none"))
if base_changed:
    lines.append("XOR FAIL layers below Metal1 differ: " + " ".join(f"{row[1]} ({row[0][0]}/{row[0][1]})" for row in base_changed))
else:
    lines.append(f"XOR PASS {len(rows)} layers compared, no layer below Metal1 differs")
if "differences" in globals():
    output = pya.Layout()
    output.dbu = layout_a.dbu
    output_top = output.create_cell(top_name)
    for key, result in results.items():
        if not result.is_empty():
            output_top.shapes(output.layer(key[0], key[1])).insert(result)
    output.write(globals()["differences"])
with open(summary_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if base_changed else 0)
