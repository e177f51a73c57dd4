source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl

read_kit $slow_corner
read_verilog $::env(NETLIST)
link_design $design

# SCAN FLOPS
swap_scan_flops $scan_enable_port $scan_exempt

# NETLIST AND DATABASE
write_verilog $::work/synth.v
save_stage synth

# REPORTS
file mkdir $::work/reports
report_cells $::work/reports/synth_cells.txt
