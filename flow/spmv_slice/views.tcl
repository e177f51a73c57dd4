source flow/spmv_slice/setup.tcl
source flow/lib/common.tcl
source flow/lib/view_limits.tcl
source flow/lib/clock_arrivals.tcl

set corner $::env(CORNER)
set views $::work/views
file mkdir $views $::work/reports

read_kit $corner
read_db $::work/final.odb

# VIEW CONSTRAINTS
# The views are written in func mode from the slice constraints without set_driving_cell. With a
# driving cell on core_clk, write_timing_model counts its delay into every arc, and the engine
# would read hold about 25 ps better than flat timing does.
set env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set view_sdc $views/${design}_views.sdc
set stream [open $view_sdc w]
# Tcl reads \b in a pattern as a backspace, and the word boundary is \y.
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
  error "set_driving_cell left in $view_sdc"
}
puts $stream [join $lines \n]
close $stream

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
read_sdc $view_sdc

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
add_view_slew_limit $views/${design}_$corner.lib [kit_liberty $corner]

# CLOCK LATENCY VIEW
# The engine balances its tree to the slice clock pin with this window of internal latency.
lassign [arrival_window [clock_pin_arrivals]] latency_min latency_mean latency_max
set stream [open $views/${design}_$corner.latency w]
puts $stream [format "core_clk min %.1f mean %.1f max %.1f" $latency_min $latency_mean $latency_max]
close $stream

# ROUTED TIMING
# Reported with the full constraints, driving cells included, as sign-off reads them.
read_sdc $sdc_file
set prefix $::work/reports/routed_$corner
set stream [open ${prefix}_timing.txt w]
puts $stream [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_hold.txt
report_clock_latency -include_internal_latency > ${prefix}_latency.txt
report_clock_skew > ${prefix}_skew.txt

if {$corner eq "TT"} {
  report_power > $::work/reports/routed_power_TT.txt
}

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $sdc_file $views/$design.sdc
}
