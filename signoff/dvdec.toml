# Rapakivi-DVDEC sign-off, flat level dvdec
include = "signoff/dvdec.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dvdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvdec_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the eight chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from clk flops to axi_clk flops"

[[allow]]
what = "constant_output"
names = ["fs_addr[18]", "fs_addr[19]"]
reason = "the plane bases and pitches are fixed, and the highest offset in any plane is 0x377FF, so offset bits 19:18 are always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10), never EXOKAY or DECERR"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[16]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "no register has a field above bit 15, and the ID value 0x44564443 holds 0 at these bits"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at word addresses, so address bits 1:0 select nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot[*]", "s_axi_awprot[*]"]
reason = "the interface specification ignores the AXI protection inputs"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 15, so the upper write data and its byte strobes are not used"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer and also sampled at both edges by a two-flop clear synchronizer for the registers that feed the other clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers and the tester holds both reset pins inactive during shift"

# Power on the workload run
[power]
workload = "test=workload"
mode = "func"
