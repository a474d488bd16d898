include = "signoff/kericho_wdu.limits.toml"
design = "designs/kericho_wdu.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[power]
workload = "test=workload"
# Each slice draws its own sign-off run's power (52.4 mW with its six SRAMs
# active) at its M5 supply pins.
macro_mw.wdu_slice = 52.4
# The package feeds the M9 mesh through bumps on a 50 um grid for each rail.
# bumps begin: written by make bump-sources (scripts/bump_sources.tcl) from the top's power grid
sources.VDD = [["M9", 17.500, 25.000], ["M9", 17.500, 75.000], ["M9", 17.500, 125.000], ["M9", 17.500, 175.000], ["M9", 17.500, 225.000], ["M9", 17.500, 275.000], ["M9", 67.500, 25.000], ["M9", 67.500, 75.000], ["M9", 67.500, 125.000], ["M9", 67.500, 175.000], ["M9", 67.500, 225.000], ["M9", 67.500, 275.000], ["M9", 117.500, 25.000], ["M9", 117.500, 75.000], ["M9", 117.500, 125.000], ["M9", 117.500, 175.000], ["M9", 117.500, 225.000], ["M9", 117.500, 275.000], ["M9", 167.500, 25.000], ["M9", 167.500, 75.000], ["M9", 167.500, 125.000], ["M9", 167.500, 175.000], ["M9", 167.500, 225.000], ["M9", 167.500, 275.000], ["M9", 217.500, 25.000], ["M9", 217.500, 75.000], ["M9", 217.500, 125.000], ["M9", 217.500, 175.000], ["M9", 217.500, 225.000], ["M9", 217.500, 275.000], ["M9", 267.500, 25.000], ["M9", 267.500, 75.000], ["M9", 267.500, 125.000], ["M9", 267.500, 175.000], ["M9", 267.500, 225.000], ["M9", 267.500, 275.000], ["M9", 317.500, 25.000], ["M9", 317.500, 75.000], ["M9", 317.500, 125.000], ["M9", 317.500, 175.000], ["M9", 317.500, 225.000], ["M9", 317.500, 275.000], ["M9", 367.500, 25.000], ["M9", 367.500, 75.000], ["M9", 367.500, 125.000], ["M9", 367.500, 175.000], ["M9", 367.500, 225.000], ["M9", 367.500, 275.000], ["M9", 417.500, 25.000], ["M9", 417.500, 75.000], ["M9", 417.500, 125.000], ["M9", 417.500, 175.000], ["M9", 417.500, 225.000], ["M9", 417.500, 275.000], ["M9", 467.500, 25.000], ["M9", 467.500, 75.000], ["M9", 467.500, 125.000], ["M9", 467.500, 175.000], ["M9", 467.500, 225.000], ["M9", 467.500, 275.000], ["M9", 517.500, 25.000], ["M9", 517.500, 75.000], ["M9", 517.500, 125.000], ["M9", 517.500, 175.000], ["M9", 517.500, 225.000], ["M9", 517.500, 275.000], ["M9", 567.500, 25.000], ["M9", 567.500, 75.000], ["M9", 567.500, 125.000], ["M9", 567.500, 175.000], ["M9", 567.500, 225.000], ["M9", 567.500, 275.000], ["M9", 617.500, 25.000], ["M9", 617.500, 75.000], ["M9", 617.500, 125.000], ["M9", 617.500, 175.000], ["M9", 617.500, 225.000], ["M9", 617.500, 275.000], ["M9", 667.500, 25.000], ["M9", 667.500, 75.000], ["M9", 667.500, 125.000], ["M9", 667.500, 175.000], ["M9", 667.500, 225.000], ["M9", 667.500, 275.000]]
sources.VSS = [["M9", 55.000, 25.000], ["M9", 55.000, 75.000], ["M9", 55.000, 125.000], ["M9", 55.000, 175.000], ["M9", 55.000, 225.000], ["M9", 55.000, 275.000], ["M9", 105.000, 25.000], ["M9", 105.000, 75.000], ["M9", 105.000, 125.000], ["M9", 105.000, 175.000], ["M9", 105.000, 225.000], ["M9", 105.000, 275.000], ["M9", 155.000, 25.000], ["M9", 155.000, 75.000], ["M9", 155.000, 125.000], ["M9", 155.000, 175.000], ["M9", 155.000, 225.000], ["M9", 155.000, 275.000], ["M9", 205.000, 25.000], ["M9", 205.000, 75.000], ["M9", 205.000, 125.000], ["M9", 205.000, 175.000], ["M9", 205.000, 225.000], ["M9", 205.000, 275.000], ["M9", 255.000, 25.000], ["M9", 255.000, 75.000], ["M9", 255.000, 125.000], ["M9", 255.000, 175.000], ["M9", 255.000, 225.000], ["M9", 255.000, 275.000], ["M9", 305.000, 25.000], ["M9", 305.000, 75.000], ["M9", 305.000, 125.000], ["M9", 305.000, 175.000], ["M9", 305.000, 225.000], ["M9", 305.000, 275.000], ["M9", 355.000, 25.000], ["M9", 355.000, 75.000], ["M9", 355.000, 125.000], ["M9", 355.000, 175.000], ["M9", 355.000, 225.000], ["M9", 355.000, 275.000], ["M9", 405.000, 25.000], ["M9", 405.000, 75.000], ["M9", 405.000, 125.000], ["M9", 405.000, 175.000], ["M9", 405.000, 225.000], ["M9", 405.000, 275.000], ["M9", 455.000, 25.000], ["M9", 455.000, 75.000], ["M9", 455.000, 125.000], ["M9", 455.000, 175.000], ["M9", 455.000, 225.000], ["M9", 455.000, 275.000], ["M9", 505.000, 25.000], ["M9", 505.000, 75.000], ["M9", 505.000, 125.000], ["M9", 505.000, 175.000], ["M9", 505.000, 225.000], ["M9", 505.000, 275.000], ["M9", 555.000, 25.000], ["M9", 555.000, 75.000], ["M9", 555.000, 125.000], ["M9", 555.000, 175.000], ["M9", 555.000, 225.000], ["M9", 555.000, 275.000], ["M9", 605.000, 25.000], ["M9", 605.000, 75.000], ["M9", 605.000, 125.000], ["M9", 605.000, 175.000], ["M9", 605.000, 225.000], ["M9", 605.000, 275.000], ["M9", 655.000, 25.000], ["M9", 655.000, 75.000], ["M9", 655.000, 125.000], ["M9", 655.000, 175.000], ["M9", 655.000, 225.000], ["M9", 655.000, 275.000]]
# bumps end

# The layout stage judged: 6_final for sign-off, an earlier one while working
[vars]
stage = "6_final"

[files]
synth = "build/kericho_wdu/results/asap7/kericho_wdu/base/1_2_yosys.v"
odb = "build/kericho_wdu/results/asap7/kericho_wdu/base/$stage.odb"
gds = "build/kericho_wdu/results/asap7/kericho_wdu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kericho_wdu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kericho_wdu.sdc"]

# Hardened slice, timed by its own views
[[macro]]
name = "wdu_slice"
lef = "build/slice_abstract/wdu_slice.lef"
lib = { slow = "build/slice_abstract/wdu_slice_slow.lib", typical = "build/slice_abstract/wdu_slice_typical.lib", fast = "build/slice_abstract/wdu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Clock and reset inputs take the same driver as the data ports
[[timing.port]]
name = ["core_clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# Data ports keep their mission budgets during scan shift
[[timing.port]]
name = ["wgt_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["act_in_*", "res_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan outputs in mission mode carry no data, but still see the board load
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]
load_ff = 4.0

# Clock-domain crossings of the register ring
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous reset enters its own domain only through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.core_regs.acknowledge", "u_register_ring.ring_stop.request", "u_reset_control.core_hold"]
reason = "the two levels of the four-phase handshake and the core reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.ring_stop.request_write", "u_register_ring.ring_stop.request_index", "u_register_ring.ring_stop.request_data"]
reason = "request fields held stable while the request level is high, read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.core_regs.response_data"]
reason = "read data held stable while the acknowledge level is high, read only once the synchronized acknowledge is seen"

# Scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the reset pins drive the plain reset stages directly"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end the top's segment of each core scan chain before slice 0, and the ring chain before scan_out[4], so the next segment may be clocked later"
