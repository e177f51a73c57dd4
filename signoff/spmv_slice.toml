include = "signoff/spmv_slice.limits.toml"
design = "designs/spmv_slice.json"

[files]
synth = "build/spmv_slice/synth.v"
odb = "build/spmv_slice/final.odb"
gds = "build/spmv_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spmv_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_slice.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops on scan_en after synthesis, and the four chains from scan_in to scan_out are stitched by location after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["pm_products[2]"]
reason = "with LANES = 3 at most three products enter the sort network, so bit 2 of the count is always low"
