# BERNAU-IOC sign-off configuration
include = "signoff/bernau_ioc.limits.toml"
design = "design.json"

# Flow run and stage whose results are judged (make signoff uses main and 6_final)
[vars]
run = "main"
stage = "6_final"

[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/mode_func.sdc", "constraints/environment.sdc", "constraints/noc.sdc", "constraints/ace.sdc", "constraints/csr.sdc", "constraints/resets.sdc", "constraints/scan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc", "constraints/environment.sdc", "constraints/noc.sdc", "constraints/ace.sdc", "constraints/csr.sdc", "constraints/resets.sdc", "constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches 16 chains after global placement"

[files]
synth = "build/flow/$run/results/asap7/bernau_ioc/base/1_2_yosys.v"
odb = "build/flow/$run/results/asap7/bernau_ioc/base/$stage.odb"
gds = "build/flow/$run/results/asap7/bernau_ioc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Ports the specification leaves free in a mode, with the budgets of the SDC
[[timing.port]]
name = ["clk", "clk_reg", "rst_n", "rst_reg_n", "scan_en", "test_mode"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "noc*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ace_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
