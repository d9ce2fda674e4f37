# SPARE REWIRING TRIAL
# The top's own sign-off, run on the trial's layout with
# -D layout=build/spare_trial/edi_top (make signoff-spare-trial-top), and
# with the routed top as the start that every base layer must keep.
include = "signoff/edi_top.toml"
name = "edi_top_trial"

[frozen]
start = "build/edi_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "logic"]
reason = "a metal-only change: spare cells already in the base layers are rewired, and nothing else is placed, moved, resized or removed"
