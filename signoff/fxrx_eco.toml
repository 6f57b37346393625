include = "signoff/fxrx.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/fxrx/signoff/synth.v"
def = "build/eco/fxrx/signoff/final.def"
gds = "build/eco/fxrx/signoff/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxrx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxrx.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fxrx_intf"
lef = "build/eco/fxrx_intf/views/fxrx_intf.lef"
gds = "build/eco/fxrx_intf/signoff/final.gds"
lib = { slow = "build/eco/fxrx_intf/views/fxrx_intf_SS.lib", typical = "build/eco/fxrx_intf/views/fxrx_intf_TT.lib", fast = "build/eco/fxrx_intf/views/fxrx_intf_FF.lib" }
report = "build/signoff/fxrx_intf_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_intf*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; stitching feeds each partition's scan_in pins from the top's chain segments, which only scan flops' deselected scan inputs read while scan_en is 0"

# PORTS BEYOND THE LOCKED ONES
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.3, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# FUNCTION
# Netlist simulation has no cell delays, while the circuit depends on three of
# them. The dividers' registers run on clk_core at the port, and the delay line
# on clk_core matches their clock-to-output, so that clk_core, clk_div2 and
# clk_div4 leave the generator together. The generator's other registers at the
# port (reset synchronizers, divided_held, restart_count) reach registers on
# the trees over paths that hold repair makes longer than the trees' insertion
# delay, so that those registers take their values on the next edge. Without
# the delays the divided clocks rise a step after the clk_core registers
# update, and the port registers update before the tree registers sample them.
# The model: 100 ps for the dividers and the clk_core mux, which stands for the
# delay line that placement replaced, and 400 ps for the other port registers.
[sim]
delay_ps = { "u_clkgen.u_mux_core.u_cell" = 100, "u_clkgen.divide2*" = 100, "u_clkgen.divide4*" = 100, "u_clkgen.divided_held*" = 400, "u_clkgen.restart_count*" = 400, "u_clkgen.u_sync_core.*" = 400, "u_clkgen.u_sync_oam.*" = 400 }

[[mutants.keep]]
module = "fxrx_clkgen"
reason = "the dividers use blocking assignments so that the divided clocks rise before clk_core registers update, as the divider's clock-to-output orders them in the circuit; read without that order, clk_div2 registers take clk_core data a cycle late"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_entry_*", "scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, at the partition entries and the top's clock changes"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clkgen.u_sync_core.capture", "u_sync_core.capture", "u_sync_div2.capture"]
reason = "asynchronous reset port, into the reset synchronizers of the divider control, clk_core and clk_div2"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_oam_n"]
to = ["u_clkgen.u_sync_oam.capture", "u_sync_div4.capture"]
reason = "asynchronous reset port, into the reset synchronizers of the divider control and clk_div4"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_sync_ring.capture"]
reason = "asynchronous reset port, into the clk_ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge_toggle", "u_ring.request_toggle"]
reason = "request and acknowledge toggles of the ring node's handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_running"]
reason = "level telling the ring node that the clk_core logic is out of reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_data", "u_ring.request_write", "u_ring.request_address"]
reason = "request held by the ring node until the acknowledge toggle returns; clk_core loads it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_error"]
reason = "response held in clk_core until the next request; clk_ring loads it when the synchronized acknowledge toggle changes"

# FROZEN LAYOUT
# The top keeps all of its own layout from release 1.2, as make rebuilds it:
# its DEF is copied, and only its GDS is streamed again with the ECO
# partition merged in. The check refuses a start DEF equal to the final one
# ("frozen.start is the final layout itself"), so it starts from the
# release's routed netlist and judges what a netlist holds. make
# eco-fxrx-kept holds the DEF to the release's byte for byte.
[frozen]
start = "build/fxrx/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# ECO TARGETS
# Nothing of the top's own changes. Moved cells and rerouted nets need a start
# layout, which the check refuses here; make eco-fxrx-kept stands in.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
