import sys

import pya

layout = pya.Layout()
layout.read(globals()["input"])
top = layout.cell("mbaff")
site = int(round(0.48 / layout.dbu))

# FIRST LOGIC CELL, ONE SITE RIGHT
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        before = instance.trans
        instance.trans = pya.Trans(before.rot, before.is_mirror(), before.disp.x + site, before.disp.y)
        print(f"moved {name} from {before.disp.x * layout.dbu:.2f}, {before.disp.y * layout.dbu:.2f} um by 0.48 um")
        break
else:
    print("no logic cell to move")
    sys.exit(1)
layout.write(globals()["output"])
