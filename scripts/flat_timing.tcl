set results [open $::env(FLAT_RESULTS) w]
sta::set_thread_count 1
set start [clock seconds]
proc elapsed {step} {
  puts "flat_timing: $step after [expr {[clock seconds] - $::start}] s"
}

# LIBRARIES
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design spmv_engine
elapsed linked

# PARASITICS
# A flat layout may write '|' as the SPEF divider, because '/' is then part of the names.
proc read_parasitics {file args} {
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $::env(ENGINE_SPEF)
set slices [get_cells -filter "ref_name == spmv_slice"]
if {[llength $slices] != 8} {
  error "expected 8 spmv_slice instances in the engine netlist, found [llength $slices]"
}
foreach slice $slices {
  read_parasitics $::env(SLICE_SPEF) -path [get_full_name $slice]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set loaded_unannotated 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded_unannotated
    puts "unannotated: $name"
  }
}
puts $results "unannotated_loaded $loaded_unannotated"
elapsed annotated

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The slice constraints derate the single-corner SRAM views by 10%. The engine constraints never see
# those cells, so the flat session applies the same derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
set_propagated_clock [all_clocks]
elapsed constrained

# SLACK
foreach {side name} {max setup min hold} {
  puts $results "${name}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts $results "${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
set reports $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
elapsed timed

# OUTPUT PORTS
# Every output port that is not a clock source must end a setup path and a hold path that a clock
# launches and the port's output delay checks. An exception that ends such paths before the port leaves
# the port with neither, and the timer then reports nothing at it. An output that a tie cell drives,
# through buffers and inverters only, carries no path and is listed apart with that cell.
proc tie_driver {name} {
  set net [get_nets -quiet $name]
  for {set level 0} {$level < 16 && [llength $net]} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![llength $inputs]} {
      return [get_property $cell ref_name]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  return ""
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  incr outputs
  set tie [tie_driver $name]
  if {$tie ne ""} {
    puts $results "port_constant $name $tie"
    continue
  }
  set found {}
  foreach side {max min} {
    set paths [find_timing_paths -from [all_clocks] -to $port -path_delay $side]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set clock [get_property $path endpoint_clock]
      lappend found [format %.1f [get_property $path slack]] [expr {[llength $clock] ? [get_name $clock] : "-"}]
    } else {
      lappend found none -
    }
  }
  puts $results "port_path $name $found"
}
puts $results "output_ports $outputs"
elapsed outputs

# SCAN ENABLE
# In shift mode scan_en is free, so its tree to every SE pin of both levels is timed here from the
# engine port at the shift clock.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set enable_pins [get_pins -hierarchical */SE -filter "lib_pin_name == SE"]
  set scan_pins {}
  foreach pin $enable_pins {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_pins $pin
    }
  }
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $scan_pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
  }
  puts $results "scan_enable_pins [llength $scan_pins]"
  puts $results [format "scan_enable_slew_ps %.1f %s" $worst_slew $worst_slew_pin]
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -slack_max 1e30] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "no $name path from scan_en"
    }
    puts $results [format "scan_enable_%s_ps %.1f %s" $name [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
}

# RESET ASSERTION
# Each reset port must reach the outputs that its synchronizer gates through the clear arcs, so the
# bound on the assertion is timed. With the arcs off the timer finds no such path. core_rst_n is
# bounded by the constraints with the stream budgets counted in; the slack is reported.
proc time_reset_paths {reset outputs} {
  foreach output $outputs {
    set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts $::results [format "reset_path %s %s %.1f %.1f" $reset $output [get_property $path slack] $arrival]
    } else {
      puts $::results "reset_path $reset $output none"
    }
  }
}
set lite_gated {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}
if {$::env(SIGNOFF_MODE) eq "func"} {
  time_reset_paths core_rst_n {fr_tready tl_tready nf_tvalid}
}

# INSERTION DELAY AND SKEW
# Latency is the late arrival of the active edge at each flop's clock pin, less the clock's own edge
# time, so lite_clk counts from the core_clk pin through the clock gate. core_clk also reaches the
# flops behind the gate, and they count in the lite_clk domain only. ASAP7 flops named DFFL or SDFL
# capture on the falling edge. SRAM clock pins are reported apart and left out of the limits.
set flops 0
set domains {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match *_ASAP7_75t_* $cell] ? "flops" : "macros"}]
  if {$kind eq "flops"} {
    incr flops
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [lindex $clocks 0]
  foreach candidate $clocks {
    if {[get_property $candidate is_generated]} {
      set clock $candidate
    }
  }
  set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
  set delay [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
  dict lappend domains "$kind [get_name $clock]" [list $delay [get_full_name $pin]]
}

set clocked 0
dict for {key entries} $domains {
  lassign $key kind name
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] earliest earliest_pin
  lassign [lindex $entries end] latest latest_pin
  if {$kind eq "flops"} {
    incr clocked [llength $entries]
    puts $results [format "clock %s flops %d max_ps %.1f min_ps %.1f max_pin %s min_pin %s" $name [llength $entries] \
      $latest $earliest $latest_pin $earliest_pin]
  } else {
    puts $results [format "macros %s max_ps %.1f max_pin %s" $name $latest $latest_pin]
  }
}
puts $results "flops $flops"
puts $results "unclocked_flops [expr {$flops - $clocked}]"

# LITE RESET AT THE AXI4-LITE PINS
# The constraints leave the paths from lite_rst_n to the AXI4-Lite ready and valid outputs out of
# setup (the master is held in the same reset), so this session takes that exception away, last, and
# reports each arrival at the pin, which must be within one period.
if {$::env(SIGNOFF_MODE) eq "func"} {
  unset_path_exceptions -setup -from [get_ports lite_rst_n] -to [get_ports $lite_gated]
  time_reset_paths lite_rst_n $lite_gated
}
close $results
elapsed done
