include = "signoff/edi_tile.limits.toml"
design = "designs/edi_tile.json"

[files]
synth = "build/edi_tile/synth/edi_tile.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The routed tile; the spare rewiring trial is judged with
# -D layout=build/spare_trial/edi_tile.
[vars]
layout = "build/edi_tile"

[[mode]]
name = "func"
sdc = ["constraints/edi_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edi_tile_shift.sdc"]

# PORT BUDGETS
# A hop between tiles leaves each side 371 ps inside, so 434 ps outside.
# Inputs driven by a register see at least 10 ps outside at FF in both
# modes. The first tile's scan_in, and in scan mode its rst_in_n, come from
# ports, and hold repair reads the functional SDC alone, so both keep 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.010, 0.434]
output_ns = [0.0, 0.434]

[[timing.port]]
name = ["scan_in*", "rst_in_n"]
modes = ["func"]
input_ns = [0.0, 0.434]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.010, 2.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "rst_in_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["res_in_data[56]", "res_in_data[57]", "res_in_data[58]", "res_in_data[59]", "res_in_data[60]", "res_in_data[61]", "res_in_data[62]", "res_in_data[63]"]
reason = "the oldest byte leaves the chain"

# GOALS
# Release 1.1's goals were about 5% below release 1.0's 5.98 mW and its
# 3,286.9 um2 of cells. At 833.3 ps the power goal is 5.70 mW scaled by
# 925.9 / 833.3, the same energy for each sample, and the cell goal stays.
[[goal]]
figure = "power_mw"
max = 6.33

[[goal]]
figure = "cell_area_um2"
max = 3260
