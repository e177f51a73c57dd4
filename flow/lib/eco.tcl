# ECO ON THE ROUTED DATABASE
# Setup misses left after routing are closed by swapping cells on the failing paths from the L to
# the SL threshold voltage. The two variants share one footprint and one set of pin shapes, so the
# placement, the routing and the fill stay as they are and no net is rerouted. The timing is the
# extracted slow corner in func mode, as the views and the sign-off read it.
#
# The stage runs in two sessions. ECO_STEP=choose extracts, picks the swaps and writes them to
# reports/eco_swaps.txt. ECO_STEP=apply reads the routed database again, swaps those masters and writes
# final.odb, final.def and final.v. Extraction rewrites every net's wires in another encoding, and
# from a database written after it the GDS lost nine short M2 segments of the slice (r09), so no
# database that was extracted is saved.
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

# Slack kept over zero at the slow corner, in ps: the views and the sign-off extract the layout
# again, and a few ps of difference between sessions was seen on the routed slice.
set eco_margin 5.0
set eco_rounds 40

# The routed database is routed.odb, or another that ECO_INPUT names (the engine's hold_fixed.odb,
# which hold_fix.tcl writes after route_fix.tcl).
set eco_input routed
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}

read_kit $slow_corner
file mkdir $::work/reports
if {$::env(ECO_STEP) eq "apply"} {
  read_db $::work/$eco_input.odb
  set block [ord::get_db_block]
  set stream [open $::work/reports/eco_swaps.txt]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "eco: $name is not an instance of $from in $eco_input.odb"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} { error "eco: no master $to" }
    $inst swapMaster $master
    incr count
  }
  close $stream
  puts "eco: $count masters swapped"
  write_db $::work/final.odb
  write_def $::work/final.def
  write_verilog $::work/final.v
  exit
}
if {$::env(ECO_STEP) ne "choose"} { error "eco: ECO_STEP must be choose or apply" }

read_db $::work/$eco_input.odb
set env(SIGNOFF_MODE) func
set ::clock_tree_built 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::work/reports/eco_$slow_corner.spef
read_spef $::work/reports/eco_$slow_corner.spef
read_sdc $sdc_file

# The SL twin of an L cell, or "" where there is none or the cell is not a logic cell.
proc sl_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return "" }
  if {[regexp {^(HB|TAPCELL|DECAP|FILLER)} $base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

set report [open $::work/reports/eco.txt w]
puts $report [format "before: setup_wns_ps %.1f setup_tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set block [ord::get_db_block]
set swaps 0
set swap_list [open $::work/reports/eco_swaps.txt w]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $eco_margin]
  if {![llength $ends]} break
  # On each failing path the L cell with the longest stage delay goes to SL; one cell a path a round,
  # so that paths sharing a cell are judged again before more is swapped.
  set chosen [dict create]
  foreach end $ends {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst $cell]
        if {[sl_twin $inst] ne "" && $arrival - $previous > $best_delay} {
          set best $inst
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best ne ""} { dict set chosen [$best getName] $best }
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    set from [[$inst getMaster] getName]
    puts $swap_list [list $name $from [[sl_twin $inst] getName]]
    set twin [sl_twin $inst]
    $inst swapMaster $twin
    incr swaps
    puts $report "round $round: $name $from -> [$twin getName]"
  }
}
# SLEW
# Pins over the slew limit at the extracted slow corner are mended the same way: the cell that drives
# the pin's net goes to SL, whose stronger output stage shortens the edge. In r10 eight pins stayed up
# to 0.341 ns against the 0.32 ns limit after the 20% margin of the route stage's repair. A net driven
# by a port, or by a cell without an SL twin, is listed and left.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: cannot read the slew report line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

set slew_swaps 0
set slew_before [llength [slew_violators]]
for {set round 1} {$round <= 4} {incr round} {
  set chosen [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $report "slew round $round: $name is a port, left"
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
      puts $report "slew round $round: $name is driven by a port, left"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[sl_twin $inst] eq ""} {
      puts $report "slew round $round: $name is driven by [$inst getName] ([[$inst getMaster] getName]), left"
      continue
    }
    dict set chosen [$inst getName] $inst
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    set from [[$inst getMaster] getName]
    set twin [sl_twin $inst]
    puts $swap_list [list $name $from [$twin getName]]
    $inst swapMaster $twin
    incr slew_swaps
    puts $report "slew round $round: $name $from -> [$twin getName]"
  }
}
puts $report [format "slew: %d pins over the limit before, %d after %d swaps" $slew_before \
  [llength [slew_violators]] $slew_swaps]
incr swaps $slew_swaps

set wns [sta::worst_slack -max]
puts $report [format "after %d swaps: setup_wns_ps %.1f setup_tns_ps %.1f" $swaps $wns [sta::total_negative_slack -max]]
close $report
close $swap_list
puts [exec tail -1 $::work/reports/eco.txt]

