# SPARE REWIRING TRIAL
# The tile's own sign-off, run on the trial's layout with
# -D layout=build/spare_trial/edi_tile (make signoff-spare-trial), and with
# the routed tile as the start that every base layer must keep.
include = "signoff/edi_tile.toml"
name = "edi_tile_trial"

[frozen]
start = "build/edi_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "logic"]
reason = "a metal-only change: spare cells already in the base layers are rewired, and nothing else is placed, moved, resized or removed"
