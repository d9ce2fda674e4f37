include = "signoff/edi_tile.limits.toml"
design = "eco/edi_tile.json"

[files]
synth = "build/eco/edi_tile/synth/edi_tile.v"
def = "build/eco/edi_tile/6_final.def"
gds = "build/eco/edi_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edi_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edi_tile_shift.sdc"]

# PORT BUDGETS
# A hop between tiles leaves each side 418 ps inside, so 480 ps outside.
# Inputs driven by a register see at least 10 ps outside at FF in both
# modes. The first tile's scan_in, and in scan mode its rst_in_n, come from
# ports, and hold repair reads the functional SDC alone, so both keep 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.010, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_in*", "rst_in_n"]
modes = ["func"]
input_ns = [0.0, 0.480]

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

# RELEASE 1.2 ECO
# The ECO starts from the routed 1.1 tile. Its new cells are placed with
# every start cell locked, and only its changed nets are routed, with the
# clock nets held.
[frozen]
start = "build/edi_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_21397_",
    "_21399_",
    "_21416_",
    "_21422_",
    "_21423_",
    "_21424_",
    "_21425_",
    "_21426_",
    "_21427_",
    "_21430_",
    "_21431_",
    "_21433_",
    "_21435_",
    "_21436_",
    "_21437_",
    "_21438_",
    "_21439_",
    "_21440_",
    "_21441_",
    "_21442_",
    "_21443_",
    "_21444_",
    "_21445_",
    "_21446_",
    "_21447_",
    "_21448_",
    "_21449_",
    "_21450_",
    "_21451_",
    "_21452_",
    "_21453_",
    "_21454_",
    "_21455_",
    "_21456_",
    "_21457_",
    "_21458_",
    "_21459_",
    "_21461_",
    "_21462_",
    "_21463_",
    "_21464_",
    "_21465_",
    "_21466_",
    "_21467_",
    "_21468_",
    "_21469_",
    "_21470_",
    "_21471_",
    "_21472_",
    "_21473_",
    "_21474_",
    "_21475_",
    "_21476_",
    "_21477_",
    "_21478_",
    "_21479_",
    "_21480_",
    "_21481_",
    "_21482_",
    "_21483_",
    "_21484_",
    "_21485_",
    "_21486_",
    "_21487_",
    "_21488_",
    "_21489_",
    "_21490_",
    "_21491_",
    "_21492_",
    "_21493_",
    "_21494_",
    "_21495_",
    "_21496_",
    "_21497_",
    "_21498_",
    "_21499_",
    "_21500_",
    "_21501_",
    "_21502_",
    "_21503_",
    "_21504_",
    "_21505_",
    "_21506_",
    "_21507_",
    "_21508_",
    "_21509_",
    "_21510_",
    "_21511_",
    "_21512_",
    "_21513_",
    "_21514_",
    "_21515_",
    "_21516_",
    "_21517_",
    "_21518_",
    "_21519_",
    "_21520_",
    "_21521_",
    "_21522_",
    "_21523_",
    "_21524_",
    "_21525_",
    "_21526_",
    "_21527_",
    "_21528_",
    "_21529_",
    "_21530_",
    "_21531_",
    "_21532_",
    "_21533_",
    "_21534_",
    "_21535_",
    "_21536_",
    "_21537_",
    "_21538_",
    "_21539_",
    "_21540_",
    "_21541_",
    "_21542_",
    "_21543_",
    "_21544_",
    "_21545_",
    "_21546_",
    "_21547_",
    "_21548_",
    "_21549_",
    "_21550_",
    "_21551_",
    "_21552_",
    "_21553_",
    "_21554_"
]
reason = "the gates of the old reciprocal cone that fed nothing once the new cone drove the reciprocal registers, removed by the ECO's sweep"

# RELEASE 1.1 GOALS
# About 5% below release 1.0's 5.98 mW, and its 3,286.9 um2 of cells.
[[goal]]
figure = "power_mw"
max = 5.70

[[goal]]
figure = "cell_area_um2"
max = 3260

# RELEASE 1.2 GOALS
# The ECO's extent, set from the plan's estimate before the first ECO run:
# no start cell moved or resized, and at most 5% of the nets routed again.
[[goal]]
figure = "cells_moved"
max = 40

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
