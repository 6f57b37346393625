include = "signoff/fxrx_intf.limits.toml"
design = "designs/fxrx_intf.json"
patience = 3
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

[files]
synth = "build/fxrx_intf/signoff/synth.v"
def = "build/fxrx_intf/signoff/final.def"
gds = "build/fxrx_intf/signoff/final.gds"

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

