include = "signoff/edi_top.limits.toml"
design = "design.json"

[files]
synth = "build/edi_top/synth/edi_top.v"
def = "build/edi_top/6_final.def"
gds = "build/edi_top/6_final.gds"

# The placed tile's views serve the early run: -D tile_views=build/edi_tile/place_views
[vars]
tile_views = "build/edi_tile"

[[macro]]
name = "edi_tile"
lef = "$tile_views/edi_tile.lef"
gds = "build/edi_tile/6_final.gds"
lib = { slow = "$tile_views/edi_tile_ss.lib", typical = "$tile_views/edi_tile_tt.lib", fast = "$tile_views/edi_tile_ff.lib" }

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
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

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
