source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl
source flow/lib/corners.tcl

set corners {SS FF}
set ::clock_tree_built 1
load_stage_corners clock $corners
file mkdir $::work/reports

# GLOBAL ROUTE
# Signals stay on M2 to M7. M7 over the slices is mostly taken by the slice pin straps. Clock nets
# start on M4: in r12 the core root, with its double-spacing rule, ran 35 um along M2 between the
# rails and ended in detailed routing's last short, against the M3 pad of a VDD stack.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $::work/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing $::work/reports/global_route_timing_before_repair.txt $corners

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
# The global-route estimate reads under the extracted slew: in r08 two pins left at 0.324 ns against
# the 0.32 ns limit after a plain repair, and in r09, with a 10% margin, 18 pins ended up to 0.364 ns,
# 14% above the estimate. The margin covers that gap.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_last_gasp
# Hold on core_clk paths alone, as in the clock stage: with both corners loaded the lite clocks'
# hold reads false, and their paths were repaired after the clock stage with FF alone. The FF hold
# in this session's reports reads low on the paths that the lite clocks capture.
set_false_path -hold -from [get_clocks {lite_clk lite_clk_out}]
set_false_path -hold -to [get_clocks {lite_clk lite_clk_out}]
# Scan links keep 10 ps: the slice's whole run read its worst link 4.5 ps under the 20 ps that its
# flow had kept on estimated wires (r10).
repair_hold 20 10
detailed_placement
global_route -end_incremental -congestion_report_file $::work/reports/congestion_incremental.rpt

estimate_parasitics -global_routing
report_corner_timing $::work/reports/global_route_timing.txt $corners
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::work/reports/global_route_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  >> $::work/reports/global_route_paths.txt
write_db $::work/global_route.odb
write_guides $::work/route.guide

# DETAILED ROUTE
# The router's stubborn-tile pass, which starts after the sixth iteration when markers are left, grew
# from 10 to 32 GB in r10 with 20 markers, so routing stops after six and leaves any markers to the
# report and the route fix.
detailed_route -output_drc $::work/reports/route_drc.rpt -droute_end_iter 6 -verbose 1
write_db $::work/detailed_route.odb

# FILL
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
write_db $::work/final.odb
write_def $::work/final.def
write_verilog $::work/final.v

# REPORTS
report_cells $::work/reports/final_cells.txt
estimate_parasitics -global_routing
report_corner_timing $::work/reports/route_timing_estimate.txt $corners
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.25 {*}$hidden $::work/final.png
