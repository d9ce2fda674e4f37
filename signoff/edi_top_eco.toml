include = "signoff/edi_top.limits.toml"
design = "eco/edi_top.json"

[files]
synth = "build/eco/edi_top/synth/edi_top.v"
def = "build/eco/edi_top/6_final.def"
gds = "build/eco/edi_top/6_final.gds"

# The 2.1 tile views with opened pins, which the 2.1 top was routed
# against, and the 2.1 tile's own sign-off run. A release run of the tile in
# another folder is named with -D tile_report=FOLDER/report.json.
[vars]
tile_views = "build/edi_top/tile_views"
tile_report = "build/signoff/edi_tile/report.json"

[[macro]]
name = "edi_tile"
lef = "$tile_views/edi_tile.lef"
gds = "build/edi_tile/6_final.gds"
lib = { slow = "$tile_views/edi_tile_ss.lib", typical = "$tile_views/edi_tile_tt.lib", fast = "$tile_views/edi_tile_ff.lib" }
report = "$tile_report"

[[mode]]
name = "func"
sdc = ["constraints/edi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edi_top_shift.sdc"]

# The specification gives the scan ports a budget in shift mode only. In
# functional mode the chain ends keep 40% of their clock outside.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties the outputs of the top's own chains low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the resets bypass their synchronizers, so that the tester drives the reset of every flop directly"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized for assertion and release on both core_clk and cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_toggle"]
reason = "bank transfer request toggle into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge_toggle"]
reason = "bank transfer acknowledge toggle into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot"]
gated_by = ["u_cfg_cdc.u_request_sync.stage2"]
reason = "register bank snapshot, held still from the request toggle until the acknowledge returns. The core copy loads behind a clock gate that the synchronized request enables"

# POWER
# The SoC bump array feeds the block with VDD and VSS bumps 16 um wide, each
# net's bumps 50 um apart in both directions and the VSS rows half a pitch
# off the VDD rows. Every bump column lies over an M9 strap of its own net,
# and each bump feeds that strap at three points across its width.
[power]
sources.VDD = [
    ["M9", 33.000, 19.0], ["M9", 33.000, 25.0], ["M9", 33.000, 31.0], ["M9", 33.000, 69.0],
    ["M9", 33.000, 75.0], ["M9", 33.000, 81.0], ["M9", 33.000, 119.0], ["M9", 33.000, 125.0],
    ["M9", 33.000, 131.0], ["M9", 33.000, 169.0], ["M9", 33.000, 175.0], ["M9", 33.000, 181.0],
    ["M9", 33.000, 219.0], ["M9", 33.000, 225.0], ["M9", 33.000, 231.0], ["M9", 33.000, 269.0],
    ["M9", 33.000, 275.0], ["M9", 33.000, 281.0], ["M9", 33.000, 319.0], ["M9", 33.000, 325.0],
    ["M9", 33.000, 331.0], ["M9", 83.000, 19.0], ["M9", 83.000, 25.0], ["M9", 83.000, 31.0],
    ["M9", 83.000, 69.0], ["M9", 83.000, 75.0], ["M9", 83.000, 81.0], ["M9", 83.000, 119.0],
    ["M9", 83.000, 125.0], ["M9", 83.000, 131.0], ["M9", 83.000, 169.0], ["M9", 83.000, 175.0],
    ["M9", 83.000, 181.0], ["M9", 83.000, 219.0], ["M9", 83.000, 225.0], ["M9", 83.000, 231.0],
    ["M9", 83.000, 269.0], ["M9", 83.000, 275.0], ["M9", 83.000, 281.0], ["M9", 83.000, 319.0],
    ["M9", 83.000, 325.0], ["M9", 83.000, 331.0], ["M9", 133.000, 19.0], ["M9", 133.000, 25.0],
    ["M9", 133.000, 31.0], ["M9", 133.000, 69.0], ["M9", 133.000, 75.0], ["M9", 133.000, 81.0],
    ["M9", 133.000, 119.0], ["M9", 133.000, 125.0], ["M9", 133.000, 131.0], ["M9", 133.000, 169.0],
    ["M9", 133.000, 175.0], ["M9", 133.000, 181.0], ["M9", 133.000, 219.0], ["M9", 133.000, 225.0],
    ["M9", 133.000, 231.0], ["M9", 133.000, 269.0], ["M9", 133.000, 275.0], ["M9", 133.000, 281.0],
    ["M9", 133.000, 319.0], ["M9", 133.000, 325.0], ["M9", 133.000, 331.0], ["M9", 183.000, 19.0],
    ["M9", 183.000, 25.0], ["M9", 183.000, 31.0], ["M9", 183.000, 69.0], ["M9", 183.000, 75.0],
    ["M9", 183.000, 81.0], ["M9", 183.000, 119.0], ["M9", 183.000, 125.0], ["M9", 183.000, 131.0],
    ["M9", 183.000, 169.0], ["M9", 183.000, 175.0], ["M9", 183.000, 181.0], ["M9", 183.000, 219.0],
    ["M9", 183.000, 225.0], ["M9", 183.000, 231.0], ["M9", 183.000, 269.0], ["M9", 183.000, 275.0],
    ["M9", 183.000, 281.0], ["M9", 183.000, 319.0], ["M9", 183.000, 325.0], ["M9", 183.000, 331.0],
    ["M9", 233.000, 19.0], ["M9", 233.000, 25.0], ["M9", 233.000, 31.0], ["M9", 233.000, 69.0],
    ["M9", 233.000, 75.0], ["M9", 233.000, 81.0], ["M9", 233.000, 119.0], ["M9", 233.000, 125.0],
    ["M9", 233.000, 131.0], ["M9", 233.000, 169.0], ["M9", 233.000, 175.0], ["M9", 233.000, 181.0],
    ["M9", 233.000, 219.0], ["M9", 233.000, 225.0], ["M9", 233.000, 231.0], ["M9", 233.000, 269.0],
    ["M9", 233.000, 275.0], ["M9", 233.000, 281.0], ["M9", 233.000, 319.0], ["M9", 233.000, 325.0],
    ["M9", 233.000, 331.0], ["M9", 283.000, 19.0], ["M9", 283.000, 25.0], ["M9", 283.000, 31.0],
    ["M9", 283.000, 69.0], ["M9", 283.000, 75.0], ["M9", 283.000, 81.0], ["M9", 283.000, 119.0],
    ["M9", 283.000, 125.0], ["M9", 283.000, 131.0], ["M9", 283.000, 169.0], ["M9", 283.000, 175.0],
    ["M9", 283.000, 181.0], ["M9", 283.000, 219.0], ["M9", 283.000, 225.0], ["M9", 283.000, 231.0],
    ["M9", 283.000, 269.0], ["M9", 283.000, 275.0], ["M9", 283.000, 281.0], ["M9", 283.000, 319.0],
    ["M9", 283.000, 325.0], ["M9", 283.000, 331.0],
]
sources.VSS = [
    ["M9", 52.000, 44.0], ["M9", 52.000, 50.0], ["M9", 52.000, 56.0], ["M9", 52.000, 94.0],
    ["M9", 52.000, 100.0], ["M9", 52.000, 106.0], ["M9", 52.000, 144.0], ["M9", 52.000, 150.0],
    ["M9", 52.000, 156.0], ["M9", 52.000, 194.0], ["M9", 52.000, 200.0], ["M9", 52.000, 206.0],
    ["M9", 52.000, 244.0], ["M9", 52.000, 250.0], ["M9", 52.000, 256.0], ["M9", 52.000, 294.0],
    ["M9", 52.000, 300.0], ["M9", 52.000, 306.0], ["M9", 52.000, 344.0], ["M9", 52.000, 350.0],
    ["M9", 52.000, 356.0], ["M9", 102.000, 44.0], ["M9", 102.000, 50.0], ["M9", 102.000, 56.0],
    ["M9", 102.000, 94.0], ["M9", 102.000, 100.0], ["M9", 102.000, 106.0], ["M9", 102.000, 144.0],
    ["M9", 102.000, 150.0], ["M9", 102.000, 156.0], ["M9", 102.000, 194.0], ["M9", 102.000, 200.0],
    ["M9", 102.000, 206.0], ["M9", 102.000, 244.0], ["M9", 102.000, 250.0], ["M9", 102.000, 256.0],
    ["M9", 102.000, 294.0], ["M9", 102.000, 300.0], ["M9", 102.000, 306.0], ["M9", 102.000, 344.0],
    ["M9", 102.000, 350.0], ["M9", 102.000, 356.0], ["M9", 152.000, 44.0], ["M9", 152.000, 50.0],
    ["M9", 152.000, 56.0], ["M9", 152.000, 94.0], ["M9", 152.000, 100.0], ["M9", 152.000, 106.0],
    ["M9", 152.000, 144.0], ["M9", 152.000, 150.0], ["M9", 152.000, 156.0], ["M9", 152.000, 194.0],
    ["M9", 152.000, 200.0], ["M9", 152.000, 206.0], ["M9", 152.000, 244.0], ["M9", 152.000, 250.0],
    ["M9", 152.000, 256.0], ["M9", 152.000, 294.0], ["M9", 152.000, 300.0], ["M9", 152.000, 306.0],
    ["M9", 152.000, 344.0], ["M9", 152.000, 350.0], ["M9", 152.000, 356.0], ["M9", 202.000, 44.0],
    ["M9", 202.000, 50.0], ["M9", 202.000, 56.0], ["M9", 202.000, 94.0], ["M9", 202.000, 100.0],
    ["M9", 202.000, 106.0], ["M9", 202.000, 144.0], ["M9", 202.000, 150.0], ["M9", 202.000, 156.0],
    ["M9", 202.000, 194.0], ["M9", 202.000, 200.0], ["M9", 202.000, 206.0], ["M9", 202.000, 244.0],
    ["M9", 202.000, 250.0], ["M9", 202.000, 256.0], ["M9", 202.000, 294.0], ["M9", 202.000, 300.0],
    ["M9", 202.000, 306.0], ["M9", 202.000, 344.0], ["M9", 202.000, 350.0], ["M9", 202.000, 356.0],
    ["M9", 252.000, 44.0], ["M9", 252.000, 50.0], ["M9", 252.000, 56.0], ["M9", 252.000, 94.0],
    ["M9", 252.000, 100.0], ["M9", 252.000, 106.0], ["M9", 252.000, 144.0], ["M9", 252.000, 150.0],
    ["M9", 252.000, 156.0], ["M9", 252.000, 194.0], ["M9", 252.000, 200.0], ["M9", 252.000, 206.0],
    ["M9", 252.000, 244.0], ["M9", 252.000, 250.0], ["M9", 252.000, 256.0], ["M9", 252.000, 294.0],
    ["M9", 252.000, 300.0], ["M9", 252.000, 306.0], ["M9", 252.000, 344.0], ["M9", 252.000, 350.0],
    ["M9", 252.000, 356.0],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register has these bits, and the register map says that unlisted bits read 0"

[[allow]]
what = "unread_input"
names = ["span_data[61]", "span_data[62]", "span_data[63]"]
reason = "reserved bits of the span request, which the interface says are ignored"

# GOALS
# Release 1.1's goal was about 5% below release 1.0's 100.7 mW. At 833.3 ps
# it is 96.0 mW scaled by 925.9 / 833.3, the same energy for each sample.
[[goal]]
figure = "power_mw"
max = 106.7

# RELEASE 2.2 ECO
# Spares of the 2.1 base layers are rewired in metal alone: no cell is added,
# removed, resized or moved, and the clock tree keeps its cells, places and
# sinks (the used spare flop was a sink of its leaf from the first build).
# netlist and logic are left out because the function changes: nets are cut
# and joined, and spare gates join the logic. M6 to M9 and the vias above M5
# keep every 2.1 shape, since the changed nets are routed on M2 to M5 with
# pin access on M1.
[frozen]
start = "build/edi_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only functional change through spares already placed in the 2.1 base layers"

# The plan's extent: 22 nets changed, of which 9 are new.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22
