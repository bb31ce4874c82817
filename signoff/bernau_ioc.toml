# BERNAU-IOC sign-off configuration
include = "signoff/bernau_ioc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/main/results/asap7/bernau_ioc/base/1_2_yosys.v"
odb = "build/flow/main/results/asap7/bernau_ioc/base/6_final.odb"
gds = "build/flow/main/results/asap7/bernau_ioc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
