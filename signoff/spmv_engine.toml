include = "signoff/spmv_engine.limits.toml"
design = "design.json"

[files]
synth = "build/spmv_engine/synth.v"
odb = "build/spmv_engine/final.odb"
gds = "build/spmv_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_engine.sdc"]

# SLICE AND ITS MEMORIES
[[macro]]
name = "spmv_slice"
lef = "build/spmv_engine/abstract/spmv_slice.lef"
gds = "build/spmv_slice/final.gds"
lib = { slow = "build/spmv_engine/abstract/spmv_slice_SS.lib", typical = "build/spmv_engine/abstract/spmv_slice_TT.lib", fast = "build/spmv_engine/abstract/spmv_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]


[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the engine answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["fr_tdata[32]", "fr_tdata[33]", "fr_tdata[34]", "fr_tdata[35]", "fr_tdata[36]", "fr_tdata[37]", "fr_tdata[38]", "fr_tdata[39]", "fr_tdata[40]", "fr_tdata[41]", "fr_tdata[42]", "fr_tdata[43]", "fr_tdata[44]", "fr_tdata[45]", "fr_tdata[46]", "fr_tdata[47]", "fr_tdata[48]", "fr_tdata[49]", "fr_tdata[50]", "fr_tdata[51]", "fr_tdata[52]", "fr_tdata[53]", "fr_tdata[54]", "fr_tdata[55]", "fr_tdata[56]", "fr_tdata[57]", "fr_tdata[58]", "fr_tdata[59]", "fr_tdata[60]", "fr_tdata[61]", "fr_tdata[62]", "fr_tdata[63]"]
reason = "a frontier beat carries a 32-bit vertex ID in bits 31:0, and bits 63:32 are ignored so that a next-frontier beat can be fed back unchanged"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers on their own clocks"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers to inactive in shift"

[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.pm_products"]
to = ["g_slice[*].u_counters.group_products_q"]
reason = "bit 2 of pm_products is tied low inside each slice, because with LANES = 3 at most three products enter the sort network, and the slice view has no arc for a constant output"

# SCAN
[[inserted]]
hold = { scan_en = 0, "spmv_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the sixteen chains, each a head flop near its port, two slice chains and a segment of top flops, are stitched by location after placement; the slices are black boxes here, so their scan inputs, which only a shift reads, are held as scan_en is"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on core_clk where the scan chain passes from core flops to the lite flops"
