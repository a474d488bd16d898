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
