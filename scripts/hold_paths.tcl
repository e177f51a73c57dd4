# Hold paths of core_clk under a margin on an engine stage database, one line each in OUT (slack,
# start and end kinds, end pin, data arrival, launch and capture clock arrivals, start and end), and a
# count by kind. STAGE names the database, CORNER the one corner loaded, MARGIN the slack in ps.
# NO_DERATE=1 times without the SDC's derates, so that capture less launch arrival is the skew alone.
source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl
source flow/lib/corners.tcl

set corner $::env(CORNER)
set margin $::env(MARGIN)
set ::clock_tree_built 1
load_stage_corners $::env(STAGE) $corner

# As the clock stage estimates its tree
set_wire_rc -clock -layer M5
if {[info exists ::env(NO_DERATE)] && $::env(NO_DERATE)} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */spmv_slice]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */spmv_slice]
}
estimate_parasitics -placement
set_false_path -hold -from [get_clocks {lite_clk lite_clk_out}]
set_false_path -hold -to [get_clocks {lite_clk lite_clk_out}]

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[get_property [$pin instance] ref_name] eq $::slice_master} {
    return slice
  }
  return flop
}

proc clock_arrival {pin side} {
  if {[$pin is_top_level_port]} {
    return -1
  }
  set clock_pins [get_pins -of_objects [$pin instance] -filter "is_clock == 1"]
  if {![llength $clock_pins]} {
    return -1
  }
  return [get_property [lindex $clock_pins 0] arrival_${side}_rise]
}

# PATHS
# Path properties are read before any pin query, because a pin query can free the paths.
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  lappend rows [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] \
    [get_property [lindex [get_property $path points] end] arrival]]
}

set out [open $::env(OUT) w]
set counts [dict create]
foreach row $rows {
  lassign $row slack start end arrival
  set kind "[pin_kind $start] [pin_kind $end] [lindex [split [get_full_name $end] /] end]"
  dict incr counts $kind
  puts $out [format "%.2f %s %.2f %.2f %.2f %s %s" $slack [join $kind " "] $arrival [clock_arrival $start min] \
    [clock_arrival $end max] [get_full_name $start] [get_full_name $end]]
}
close $out
puts "hold_paths: [llength $rows] endpoints under $margin ps at $corner"
dict for {kind count} $counts {
  puts "hold_paths: $count $kind"
}
