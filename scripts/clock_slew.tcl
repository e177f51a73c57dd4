set results [open $::env(SLEW_RESULTS) w]
sta::set_thread_count 1
suppress_msg 1212

# DESIGN
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)

set divider /
set stream [open $::env(SLEW_SPEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $::env(SLEW_SPEF)
sta::set_path_divider /

# CLOCK-PATH LIMITS
# set_max_transition is wrapped while the SDC is read, so that every -clock_path limit is recorded
# with the clocks or objects that it names.
set limits {}
rename ::set_max_transition {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set objects {}
    foreach object [lindex $words 1] {
      if {[catch {get_name $object} name]} {
        set name $object
      }
      lappend objects $name
    }
    lappend ::limits [list [lindex $words 0] $objects]
  }
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
puts $results "limits [llength $limits]"

# CLOCK TREE PINS
sta::worst_slack_cmd max
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set checked 0
set over 0
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set limit {}
  foreach entry $limits {
    lassign $entry value objects
    set applies 1
    foreach name $objects {
      if {$name in $clock_names} {
        set applies [expr {$name in $pin_clocks}]
        if {$applies} {
          break
        }
      }
    }
    if {$applies && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr checked
  if {$slew > $limit} {
    incr over
  }
  if {![llength $worst] || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
    set worst [list $slew $limit [get_full_name $pin]]
  }
}
puts $results "pins $checked"
puts $results "over $over"
if {[llength $worst]} {
  puts $results [format "worst %.1f %.1f %s" {*}$worst]
}
close $results
