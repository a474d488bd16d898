include = "signoff/wdu_slice.limits.toml"
design = "designs/wdu_slice.json"

# Flow variant of the layout; trials run in variants of their own
[vars]
variant = "base"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/wdu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdu_slice.sdc"]

[files]
synth = "build/wdu_slice/results/asap7/wdu_slice/$variant/1_2_yosys.v"
odb = "build/wdu_slice/results/asap7/wdu_slice/$variant/6_final.odb"
gds = "build/wdu_slice/results/asap7/wdu_slice/$variant/6_final.gds"

# Chain hop: 250 ps on each side of the pin at SS, 30 ps pin to register at FF
[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_ns = [-0.02, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "chain_in_*"
modes = ["shift"]
input_ns = [-0.02, 9.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "chain_out_*"
modes = ["func"]
output_ns = [-0.015, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "chain_out_*"
modes = ["shift"]
output_ns = [-0.015, 9.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock and test enables, north edge
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Mission mode holds both test controls low, and shift mode holds test_mode
# high and times scan_en within the top's budget and tree
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.1, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan chains, beside the chain hop
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains hold the last bit for half a shift cycle, so the next slice may be clocked later"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the slice needs test_mode (it has no reset synchronizer, and its clock gates open on scan_en); the port is kept so that the slice's test interface matches the plan"
