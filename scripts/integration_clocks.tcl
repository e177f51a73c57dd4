# Clock arrival figures for the integration notes, read flat on both levels' final netlists and
# parasitics. It first runs the flat timing session (scripts/flat_timing.tcl, copied beside this file),
# which gives the late arrivals, then adds in the same session the early arrivals at every register
# clock pin, the SRAM clock pins and the lite_clk_out port. It judges nothing.
source [file join [file dirname [info script]] flat_timing.tcl]

set out [open $::env(ARRIVALS) w]
set found 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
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
  set kind [expr {[string match *_ASAP7_75t_* $cell] ? "flops" : "macros"}]
  set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
  set base [sta::time_sta_ui [$clock time $edge]]
  set early [expr {[get_property $pin arrival_min_$edge] - $base}]
  set late [expr {[get_property $pin arrival_max_$edge] - $base}]
  puts $out [format "pin %s %s %.1f %.1f %s" $kind [get_name $clock] $early $late [get_full_name $pin]]
  incr found
}
if {!$found} {
  error "no register clock pin has a clock"
}
# A port has no arrival property in OpenSTA, but its pin in the top instance has.
set port [get_ports lite_clk_out]
if {[catch {sta::get_port_pin $port} port_pin]} {
  set port_pin [[sta::top_instance] find_pin [get_name $port]]
}
if {$port_pin eq "" || $port_pin eq "NULL"} {
  error "no pin for the lite_clk_out port"
}
foreach edge {rise fall} {
  set early [get_property $port_pin arrival_min_$edge]
  set late [get_property $port_pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || $late > 1e20} {
    error "lite_clk_out has no $edge arrival"
  }
  puts $out [format "port lite_clk_out %s %.1f %.1f" $edge $early $late]
}
close $out
