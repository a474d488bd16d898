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

[files]
synth = "build/kericho_wdu/results/asap7/kericho_wdu/base/1_2_yosys.v"
odb = "build/kericho_wdu/results/asap7/kericho_wdu/base/6_final.odb"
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
load_ff = 4.0
