source flow/spmv_slice/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan_chains.tcl
source flow/lib/enable_tree.tcl

load_stage place $slow_corner

# CHAINS
set chains [stitch_scan_chains 4 scan_in scan_out]
write_scan_chains $chains scan_in scan_out $::work/scan_chains.txt

# PORT BUFFERS
# Every switching port must meet a buffer before any logic, and the boundary registers sit
# right at the ports. The clock port is left to the tree.
set_dont_touch [get_nets core_clk]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
unset_dont_touch [get_nets core_clk]

# SCAN ENABLE
build_enable_tree scan_en 24 BUFx12f_ASAP7_75t_L

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage scan
write_verilog $::work/scan.v
