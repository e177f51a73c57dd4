source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl
source flow/lib/view_limits.tcl

set corner $::env(CORNER)
set views $::work/views
file mkdir $views $::work/reports

read_kit $corner
read_db $::work/final.odb

# VIEW CONSTRAINTS
# As for the slice, the views are written in func mode without set_driving_cell, so that no arc
# carries the delay of a driver on core_clk.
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

# CLOCK TREE PATHS
# write_timing_model chooses the sinks with the least and the most core_clk latency counting each
# slice's own tree, but writes only the network delay to the sink's pin, so where a slice is that sink
# the arc leaves out the slice's tree. Both arcs are set to the whole latency as report_clock_latency
# gives it without derates, because the model is written without them. The full constraints are read
# again below.
unset_timing_derate
set tree_report $::work/reports/view_clock_tree_$corner.txt
report_clock_latency -include_internal_latency -clock core_clk -digits 3 > $tree_report
set windows [dict create]
set edge ""
set stream [open $tree_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
    dict set windows $edge [list $low $high]
  }
}
close $stream
if {[lsort [dict keys $windows]] ne {fall rise}} {
  error "no rise and fall core_clk latency in $tree_report"
}

set stream [open $views/${design}_$corner.lib]
set text [read $stream]
close $stream
foreach side {min max} index {0 1} {
  set pattern "(timing_type : ${side}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\(")[^"]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]+(")}
  set rise [lindex [dict get $windows rise] $index]
  set fall [lindex [dict get $windows fall] $index]
  if {[regsub $pattern $text "\\1$rise\\2$fall\\3" text] != 1} {
    error "no ${side}_clock_tree_path arc in $views/${design}_$corner.lib"
  }
}
set stream [open $views/${design}_$corner.lib w]
puts -nonewline $stream $text
close $stream

# ROUTED TIMING
# Top paths only: the slices are timed by their views, and flat timing covers the rest.
read_sdc $sdc_file
set prefix $::work/reports/routed_$corner
set stream [open ${prefix}_timing.txt w]
puts $stream [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_hold.txt
report_clock_latency -include_internal_latency > ${prefix}_latency.txt

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The grid makes pins of its M9 straps only, and the abstract shows the M8 straps as stubs at the
  # east and west edges. The whole M8 straps are added to the VDD and VSS pins.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $views/$design.lef]
  set text [read $stream]
  close $stream
  foreach net {VDD VSS} {
    set shapes "      LAYER M8 ;\n"
    set count 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        append shapes [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
        incr count
      }
    }
    if {!$count || [regsub "(\n  PIN $net\n.*?\n)(    END\n  END $net\n)" $text "\\1$shapes\\2" text] != 1} {
      error "no M8 straps added to $net in $views/$design.lef"
    }
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream $text
  close $stream
  write_verilog $views/$design.v
  file copy -force $sdc_file $views/$design.sdc
}
