include = "signoff/mbaff.limits.toml"
design = "build/a1/design.json"

# The patched sources, their design file and their synthesis come from make a1-function
# a1-synth; the layout from the metal-only ECO of A0's final database.
[files]
synth = "build/a1/1_synth.v"
odb = "build/a1/6_final.odb"
gds = "build/a1/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains are idle with scan_en low, but their ports stay timed: at the shift budget's
# share of the period (18 of 40 ns), 3.4 ns on clk; chain 15 keeps 18 ns on ring_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own mbaff_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode takes both resets straight from their pins, past the synchronisers"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_config_sync.core_alive",
    "u_config_sync.config_needed",
    "u_config_sync.config_ack",
    "u_config_sync.status_request",
    "u_config_sync.ring_alive",
    "u_config_sync.config_request",
    "u_config_sync.start_pending",
    "u_config_sync.status_ack",
]
reason = "alive levels, the core's config needed level, the ring's start pending level and the request and acknowledge toggles of both transfers, each through mbaff_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.bundle_*"]
reason = "configuration bundle, held by the ring from one ring cycle before the request toggles until the transfer closes, and loaded three core cycles after a change of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_bundle"]
reason = "status snapshot, held by the core until the acknowledge returns and loaded on a change of the synchronised request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dec_data[4]", "dec_data[5]", "dec_data[11]", "dec_data[12]", "dec_data[17]", "dec_data[18]", "dec_data[24]", "dec_data[25]"]
reason = "the decision word gives vectors in quarter samples, as the mode-decision stage takes them, and the search is on whole samples, so the two fraction bits of each component are always 0"

# METAL-ONLY RESPIN OF A0
# Every change is built from the spare cells already placed in A0, so no cell is added,
# moved or resized, and every layer below Metal1 stays as it is.
[frozen]
start = "build/mbaff/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
