include = "signoff/fxrx_intf.limits.toml"
design = "eco/designs/fxrx_intf.json"
patience = 3
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

[files]
synth = "build/eco/fxrx_intf/signoff/synth.v"
def = "build/eco/fxrx_intf/signoff/final.def"
gds = "build/eco/fxrx_intf/signoff/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxrx_intf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxrx_intf.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"


# PORT BUDGETS, derived from the top's floorplan in the partition SDC
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [-0.070, 0.440]

[[timing.port]]
name = "wrd*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "oh_*"
modes = ["func"]
input_ns = [0.0, 1.780]
output_ns = [0.0, 1.780]

# Scan inputs come from the top's lockup latches, which change only while
# their clock is low (the partition's SDC derives both figures).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.300, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.0, 5.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode selects the clocks at the top's clock muxes; the partition keeps the port so that all levels share one scan interface, and reads nothing from it"


# FROZEN LAYOUT
# The ECO starts from release 1.2's routed partition, which make rebuilds from
# the release's RTL and scripts. Every free site of that layout holds a filler,
# so the two new gates take the places of two fillers beside the lock machine
# (FILLER_215_331 and FILLER_217_397), and the gap left beside the OA21 is
# filled again (reports/eco_lock.rpt of the ECO stage). The check counts no
# filler among the placed cells: listed under except, the two names match no
# change and fail it, so they stand here.
[frozen]
start = "build/fxrx_intf/signoff/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# Two gates (an AND2 and an OA21) and nothing else: no start cell moved,
# removed or resized. Six nets routed again: the four whose pins changed
# (marker_beat, slot_hit, the clean flag and the gated output of the lock
# machine's miss logic) and the two new gate outputs.
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
