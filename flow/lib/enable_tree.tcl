# SCAN ENABLE TREE
# repair_design buffers a net of six thousand SE pins as a chain of load-splitting repeaters. In r13
# scan_en passed 27 of them in the top and 24 more in a slice, 3.9 ns from the port to the last SE
# pin, where the 200 MHz shift clock leaves about 2.9 ns after the port's 2.0 ns budget. The net is
# rebuilt here as a tree of clusters cut by location, so that every SE pin sits a few stages from
# the port.
proc enable_tree_clusters {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach entry $pins {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_tree_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [enable_tree_clusters [lrange $sorted $half end] $size]]
}

proc build_enable_tree {port size master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]

  # The port's own input buffer stays, and the tree hangs from its output.
  set root $port_net
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      set root [[$port_buffer findITerm Y] getNet]
    }
  }

  # EXISTING BUFFERS
  set sinks {}
  set buffers {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB)} $master_name]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach entry $sinks {
    [lindex $entry 0] disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  puts "enable tree: $port has [llength $sinks] loads, [llength $buffers] buffers taken out"

  # LEVELS
  set db_master [[ord::get_db] findMaster $master]
  set level 0
  set pins $sinks
  while {[llength $pins] > $size} {
    set next {}
    set count 0
    foreach cluster [enable_tree_clusters $pins $size] {
      set x 0.0
      set y 0.0
      foreach entry $cluster {
        set x [expr {$x + [lindex $entry 1] / double([llength $cluster])}]
        set y [expr {$y + [lindex $entry 2] / double([llength $cluster])}]
      }
      set name ${port}_tree_${level}_$count
      set buffer [odb::dbInst_create $block $db_master $name]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach entry $cluster {
        [lindex $entry 0] connect $net
      }
      lappend next [list [$buffer findITerm A] [expr {round($x)}] [expr {round($y)}]]
      incr count
    }
    puts "enable tree: level $level has $count $master"
    set pins $next
    incr level
  }
  foreach entry $pins {
    [lindex $entry 0] connect $root
  }
  puts "enable tree: [llength $pins] loads on [$root getName]"
}
