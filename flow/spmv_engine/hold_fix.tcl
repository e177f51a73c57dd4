# HOLD ON THE INPUT PORTS' PATHS, BY ECO ON THE ROUTED DATABASE
# The engine's SDC counts the input ports' budgets from the register clock pin nearest the mean clock
# arrival. At the engine level that mean is taken over the top's own registers, the slice macros left
# out, so the pin sits later than the one that flat timing picks over every flop of both levels: in
# r12, 455.2 ps at SS against 444.8 ps.
# A port's hold path then reads about 10 ps worse flat than at the engine level, and in r12 the
# shortest one, scan_in[4] through its input buffer to the head flop of chain 4, met hold at the
# engine level by 9.9 ps and missed it flat by 0.6 ps at SS. The route stage's hold repair keeps
# 20 ps on estimated wires, which the extracted layout did not keep on these paths.
#
# This stage keeps port_hold_margin of hold slack at the engine level on every path from an input
# port clocked by core_clk, at each corner, on the extracted layout. A path short of it gets a buffer
# or hold delay cell in front of the path's second cell input, the first after the cell that the port
# drives, so that only that port's paths are delayed, or else in front of each short endpoint. The
# cell is the smallest that brings every port path through that pin to the margin while the setup
# slack at SS through it stays at port_setup_floor or more, or else the largest that keeps that
# floor; what is left short is listed in reports/hold_fix_choice.txt. The lite clocks' ports are left
# out: with several corners in one session their generated clocks take the slow latency at the fast
# corner (see hold.tcl), and their paths met hold by 11.3 ps or more at FF in r12's sign-off.
#
# The same stage mends a pin that is over the slew limit at SS on the extracted layout, which the
# route stage's 20% margin on estimated wires can miss (r18: a 100 um spine net from an OR4x1 read
# 344 ps against 320 ps). A buffer goes at the driver's output and takes over every load of the net,
# so the driver sees a short stub and the buffer drives the wire. A port's net is listed and left.
#
# Two sessions, as in the ECO stage (flow/lib/eco.tcl), since a database written after extraction
# lost wire segments in its GDS (r09). HOLD_FIX_STEP=choose extracts repaired.odb, times it at SS,
# TT and FF, and writes each cell and the pin that it goes in front of to reports/hold_fix.txt.
# HOLD_FIX_STEP=apply reads repaired.odb again, takes the fill out, inserts those cells at their
# pins, legalizes them with every other cell locked, routes the changed nets again (incremental
# global route, then detailed route on the routed database), places the fill again and writes
# hold_fixed.*, from which the ECO stage starts.
source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl
source flow/lib/corners.tcl

set port_hold_margin 25.0      ;# ps, at the engine level at each corner
set port_setup_floor 10.0      ;# ps, setup slack at SS kept through a pin that gets a cell
# A BUFx2 comes first: most short port paths lack 1 to 5 ps, and in r13 an HB1 took 22 ps of setup
# at SS from nf_tready's registers, which had 23 to 28 ps.
set hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slew_buffer BUFx4f_ASAP7_75t_SL
set corners {SS TT FF}
set ::clock_tree_built 1
file mkdir $::work/reports
set block_name_prefix hold_fix

proc db_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold_fix: [get_full_name $pin] is not an instance pin"
  }
  return $iterm
}

# Centre of an instance pin's first shape, in um
proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}

if {$::env(HOLD_FIX_STEP) eq "choose"} {
  load_stage_corners repaired $corners
  set_false_path -hold -from [get_clocks {lite_clk lite_clk_out}]
  set_false_path -hold -to [get_clocks {lite_clk lite_clk_out}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::work/reports/hold_fix.spef
  foreach corner $corners {
    read_spef -corner $corner $::work/reports/hold_fix.spef
  }

  # Worst hold slack in ps, over the corners,
  # of the paths from input ports through one pin (or, with -to, ending on it)
  proc port_hold_slack {pin {key -through}} {
    set worst 1e9
    foreach corner $::corners {
      foreach path [find_timing_paths -from [all_inputs] $key $pin -path_delay min -corner $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    return $worst
  }
  # Worst setup slack in ps at SS of the paths through one pin
  proc setup_slack {pin {key -through}} {
    set worst 1e9
    foreach path [find_timing_paths $key $pin -path_delay max -corner SS] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  # The pin in front of which a path gets its hold cell: the second cell input on the path, the first
  # after the cell that the port drives, so that the cell delays paths from that port alone. On a path
  # from a port straight into a register that is the register's pin.
  proc insertion_pin {path} {
    set inputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] >= 2} {
      return [lindex $inputs 1]
    }
    return [lindex $inputs 0]
  }
  # Endpoints short of the margin on paths from input ports clocked by core_clk:
  # a dict of insertion pin name -> {pin {endpoint ...}}
  proc short_paths {stream} {
    set pins [dict create]
    foreach corner $::corners {
      foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner $corner \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $::port_hold_margin] {
        set clock [get_property $path startpoint_clock]
        if {$clock eq "" || [get_name $clock] ne "core_clk"} continue
        set end [get_full_name [get_property $path endpoint]]
        set pin [insertion_pin $path]
        set name [get_full_name $pin]
        puts $stream [format "%s: %s -> %s hold %.1f ps, cell before %s" $corner \
                        [get_full_name [get_property $path startpoint]] $end [get_property $path slack] $name]
        if {[dict exists $pins $name]} {
          dict set pins $name ends [concat [dict get $pins $name ends] [list $end]]
        } else {
          dict set pins $name [dict create pin $pin ends [list $end]]
        }
      }
    }
    return $pins
  }
  # The short paths and their slacks are read on the extracted layout. A net that a cell splits loses
  # its extracted parasitics, so the two nets at each cell tried are estimated from placement, and
  # every other net keeps its extraction.
  proc estimate_cell_nets {inst} {
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        est::estimate_parasitic_net $net
      }
    }
  }
  # Tries the hold cells in front of one pin, smallest first, and keeps the smallest that brings the
  # port paths through it to the margin while setup at SS through it keeps the floor, or else the
  # largest that keeps the floor. Returns the cell kept, or nothing, and the hold slack left.
  proc try_hold_cells {pin label ends {key -through}} {
    global report count
    set hold_x [port_hold_slack $pin $key]
    set setup_x [setup_slack $pin $key]
    lassign [pin_centre [db_iterm $pin]] x y
    set inst ""
    set kept ""
    set hold $hold_x
    foreach cell $::hold_cells {
      if {$inst eq ""} {
        set inst [insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                    -buffer_name $::block_name_prefix\_$count -net_name $::block_name_prefix\_net_$count]
      } else {
        replace_cell $inst $cell
      }
      estimate_cell_nets $inst
      set hold [port_hold_slack $pin $key]
      set setup [setup_slack $pin $key]
      puts $report [format "  %s with %s: hold %.1f ps (was %.1f), SS setup %.1f ps (was %.1f), for %s" \
                      $label $cell $hold $hold_x $setup $setup_x [join $ends {, }]]
      if {$setup < $::port_setup_floor} break
      set kept $cell
      if {$hold >= $::port_hold_margin} break
    }
    if {$kept eq ""} {
      remove_buffers [list [get_full_name $inst]]
      foreach net [get_nets -of_objects $pin] {
        est::estimate_parasitic_net $net
      }
      return [list "" $hold_x]
    }
    if {[get_name [get_lib_cells -of_objects $inst]] ne $kept} {
      replace_cell $inst $kept
      estimate_cell_nets $inst
      set hold [port_hold_slack $pin $key]
    }
    incr count
    return [list $kept $hold]
  }

  set report [open $::work/reports/hold_fix_choice.txt w]
  set pins [short_paths $report]
  set chosen [open $::work/reports/hold_fix.txt w]
  set count 0
  set short 0
  dict for {name entry} $pins {
    set pin [dict get $entry pin]
    set ends [lsort -unique [dict get $entry ends]]
    lassign [try_hold_cells $pin $name $ends] kept hold
    if {$kept ne ""} {
      puts $chosen [list $name $kept]
      if {$hold < $port_hold_margin} {
        puts $report "  $name: $kept is the largest cell that keeps the setup floor, short of the margin"
        incr short
      }
      flush $report
      continue
    }

    # A pin that takes no cell shares its setup-critical paths with the short ones. The short paths
    # then get their cells at their endpoints, where only the paths into that register are delayed.
    puts $report "  $name: no hold cell keeps $port_setup_floor ps of setup at SS, endpoints tried"
    foreach end $ends {
      set end_pin [get_pins [string map {[ {\[} ] {\]}} $end]]
      lassign [try_hold_cells $end_pin $end [list $end] -to] kept hold
      if {$kept eq ""} {
        puts $report "  $end: no hold cell keeps $port_setup_floor ps of setup at SS, left short"
        incr short
        continue
      }
      puts $chosen [list $end $kept]
      if {$hold < $port_hold_margin} {
        puts $report "  $end: $kept is the largest cell that keeps the setup floor, short of the margin"
        incr short
      }
    }
    flush $report
  }

  # SLEW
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
        error "hold_fix: cannot read the slew report line '$line'"
      }
      lappend pins $pin
    }
    return $pins
  }
  set slew_before [slew_violators]
  set slew_nets {}
  set hold_count $count
  foreach name $slew_before {
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || $net eq ""} {
      puts $report "slew: $name is a port, left"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts $report "slew: $name is driven by a port, left"
      continue
    }
    if {[lsearch -exact $slew_nets [get_full_name $net]] >= 0} continue
    lappend slew_nets [get_full_name $net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [pin_centre [db_iterm $driver]] x y
    set inst [insert_buffer -load_pins $loads -buffer_cell $slew_buffer -location [list $x $y] \
                -buffer_name $::block_name_prefix\_$count -net_name $::block_name_prefix\_net_$count]
    estimate_cell_nets $inst
    incr count
    puts $chosen [list [get_full_name $driver] $slew_buffer driver]
    puts $report "slew: $name, $slew_buffer at the output of [get_full_name $driver] for [llength $loads] loads"
  }
  puts $report [format "slew: %d pins over the limit before, %d after the buffers (estimated nets)" \
                  [llength $slew_before] [llength [slew_violators]]]
  close $chosen
  puts $report "after the cells, paths still short of $port_hold_margin ps:"
  short_paths $report
  puts $report "hold_fix: $hold_count hold cells and [llength $slew_nets] slew buffers chosen, $short insertion\
    points short of $port_hold_margin ps"
  close $report
  puts [exec cat $::work/reports/hold_fix_choice.txt]
  exit
}
if {$::env(HOLD_FIX_STEP) ne "apply"} { error "hold_fix: HOLD_FIX_STEP must be choose or apply" }

load_stage repaired $slow_corner
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set stream [open $::work/reports/hold_fix.txt]
set edits {}
while {[gets $stream line] >= 0} {
  lappend edits $line
}
close $stream

if {[llength $edits]} {
  # The fill that route_fix.tcl placed goes out, and comes back once the cells stand.
  set fill 0
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]
        && [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  puts "hold_fix: $fill fill cells taken out"
  global_route -start_incremental
  set new {}
  set touched {}
  set count 0
  foreach edit $edits {
    lassign $edit name cell place
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
    if {[llength $pin] != 1} { error "hold_fix: no pin $name" }
    set iterm [db_iterm $pin]
    lappend touched [[$iterm getNet] getName]
    lassign [pin_centre $iterm] x y
    set loads $pin
    if {$place eq "driver"} {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
    set inst [insert_buffer -load_pins $loads -buffer_cell $cell -location [list $x $y] \
                -buffer_name ${block_name_prefix}_$count -net_name ${block_name_prefix}_net_$count]
    lappend new [sta::sta_to_db_inst $inst]
    puts "hold_fix: $cell before $name"
    incr count
  }
  # Only the new cells move: every other placed cell is locked while the placer legalizes them.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new {
    lassign [$inst getLocation] lx ly
    set dbu [$block getDbUnitsPerMicron]
    puts "hold_fix: [$inst getName] [[$inst getMaster] getName] at [expr {$lx / $dbu}] [expr {$ly / $dbu}] um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "hold_fix: no net $name" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold_fix: nets routed again: [join [lsort -unique $touched] {, }]"
  global_route -end_incremental
  detailed_route -output_drc $::work/reports/hold_fix_drc.rpt -droute_end_iter 3 -verbose 1

  set fill_cells {}
  foreach vt $vt_list {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
} else {
  close [open $::work/reports/hold_fix_drc.rpt w]
  puts "hold_fix: no endpoint needs a hold cell"
}
global_connect
check_placement -verbose
write_db $::work/hold_fixed.odb
write_def $::work/hold_fixed.def
write_verilog $::work/hold_fixed.v
