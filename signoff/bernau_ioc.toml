# BERNAU-IOC sign-off configuration
include = "signoff/bernau_ioc.limits.toml"
design = "design.json"
# The flat block has about 210,000 cells after the tree and repair: give each tool four times its
# default time-out
patience = 4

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

# Chain 15 runs on clk_reg, with 0.8 of a clk period; its entry stands ahead of
# the other chains' entry, since for each key the first entry that matches binds
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# Ports that the interface specification fixes or leaves unread (doc/interface.rst, port tables)
[[allow]]
what = "constant_output"
names = ["ace_araddr[0]", "ace_araddr[1]", "ace_araddr[2]", "ace_araddr[3]", "ace_araddr[4]", "ace_araddr[5]", "ace_awaddr[0]", "ace_awaddr[1]", "ace_awaddr[2]", "ace_awaddr[3]", "ace_awaddr[4]", "ace_awaddr[5]"]
reason = "every ACE request is one aligned 64-byte line, so address bits 5:0 are zero"
[[allow]]
what = "constant_output"
names = ["ace_arlen", "ace_awlen", "ace_arsize", "ace_awsize", "ace_arburst", "ace_awburst", "ace_arbar", "ace_awbar", "ace_ardomain", "ace_awdomain", "ace_arlock", "ace_awlock", "ace_arprot", "ace_awprot", "ace_arqos", "ace_awqos", "ace_arcache", "ace_awcache", "ace_wstrb", "ace_arsnoop[2]", "ace_awsnoop[0]", "ace_awsnoop[1]", "ace_awsnoop[2]", "ace_awid[2]", "ace_awid[3]", "ace_awid[4]"]
reason = "every ACE transfer is a full line of two 256-bit INCR beats with fixed attributes; reads are ReadUnique or MakeUnique (ARSNOOP bit 2 set in both), writes are WriteBack with every strobe set, and write IDs number only the four write-back buffers"
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp", "noc0_bresp[0]", "noc1_bresp[0]", "noc2_bresp[0]", "noc3_bresp[0]", "noc0_rresp[0]", "noc1_rresp[0]", "noc2_rresp[0]", "noc3_rresp[0]"]
reason = "the register port always answers OKAY, and the NoC ports answer OKAY or SLVERR, whose bit 0 is zero"
[[allow]]
what = "unread_input"
names = ["noc0_arcache", "noc0_arprot", "noc0_arqos", "noc0_arlock", "noc0_awcache", "noc0_awprot", "noc0_awqos", "noc0_awlock", "noc0_wlast", "noc0_araddr[0]", "noc0_araddr[1]", "noc0_araddr[2]", "noc0_araddr[3]", "noc0_awaddr[0]", "noc0_awaddr[1]", "noc0_awaddr[2]", "noc0_awaddr[3]", "noc1_arcache", "noc1_arprot", "noc1_arqos", "noc1_arlock", "noc1_awcache", "noc1_awprot", "noc1_awqos", "noc1_awlock", "noc1_wlast", "noc1_araddr[0]", "noc1_araddr[1]", "noc1_araddr[2]", "noc1_araddr[3]", "noc1_awaddr[0]", "noc1_awaddr[1]", "noc1_awaddr[2]", "noc1_awaddr[3]", "noc2_arcache", "noc2_arprot", "noc2_arqos", "noc2_arlock", "noc2_awcache", "noc2_awprot", "noc2_awqos", "noc2_awlock", "noc2_wlast", "noc2_araddr[0]", "noc2_araddr[1]", "noc2_araddr[2]", "noc2_araddr[3]", "noc2_awaddr[0]", "noc2_awaddr[1]", "noc2_awaddr[2]", "noc2_awaddr[3]", "noc3_arcache", "noc3_arprot", "noc3_arqos", "noc3_arlock", "noc3_awcache", "noc3_awprot", "noc3_awqos", "noc3_awlock", "noc3_wlast", "noc3_araddr[0]", "noc3_araddr[1]", "noc3_araddr[2]", "noc3_araddr[3]", "noc3_awaddr[0]", "noc3_awaddr[1]", "noc3_awaddr[2]", "noc3_awaddr[3]"]
reason = "the NoC ports treat every access as normal, take the length from AxLEN alone and address whole 16-byte beats (interface specification, section Bursts)"
[[allow]]
what = "unread_input"
names = ["ace_acaddr[0]", "ace_acaddr[1]", "ace_acaddr[2]", "ace_acaddr[3]", "ace_acaddr[4]", "ace_acaddr[5]", "ace_acprot", "ace_bresp[0]", "ace_rresp[0]", "ace_rresp[3]"]
reason = "snoops address whole lines, the block makes no exclusive access, and IsShared is ignored because every line is held unique"
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "registers are word-aligned and every writable field lies in bits 5:0 of the first byte lane"

# Reset synchronizers, in functional mode; in shift mode test_mode bypasses them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage_first"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg.stage_first"]
modes = ["func"]
reason = "asynchronous register reset into its two-flop synchronizer"
