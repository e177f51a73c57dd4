source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

read_kit $slow_corner
read_db $::work/$::env(STAGE).odb
source $::kit/setRC.tcl
file mkdir $::work/reports
set findings {}

# CONSTRAINTS
# Every warning while the SDC is read fails, a name that matches nothing among them.
# with_output_to_variable runs its body in a scope of its own and drops errors, so the
# body keeps its result in globals.
with_output_to_variable sdc_log {
  set ::sdc_failed [catch {read_sdc $::sdc_file} ::sdc_message]
}
if {$::sdc_failed} {
  lappend findings "SDC: $::sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend findings "SDC: [string trim $line]"
  }
}
if {![llength [all_clocks]]} {
  lappend findings "SDC: no clock"
}

# UNCONSTRAINED ENDPOINTS
set report $::work/reports/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set lines [lsearch -all -inline -not -exact [split [read $stream] "\n"] {}]
close $stream

# Scan inputs stay open until the chains are stitched after placement. Those are counted
# apart, and only while they have no net at all.
set open_inputs [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} {
    dict set open_inputs [string map {\\ {}} [$inst getName]] 1
  }
}
set open_scan 0
set problems {}
foreach line $lines {
  set pin [string trim $line]
  if {[regexp {^(.*)/SI$} $pin -> inst_name] && [dict exists $open_inputs $inst_name]} {
    incr open_scan
    continue
  }
  if {![regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $pin]} {
    lappend problems $pin
  }
}
if {$open_scan} {
  puts "CI NOTE $open_scan scan inputs wait for the chains to be stitched"
}
if {[llength $problems]} {
  lappend findings "check_setup: [lindex $problems 0] ([llength $problems] lines in $report)"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] ni $macro_masters} {
    lappend findings "$name is a [$master getName], which the slice may not use"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend findings "$name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend findings "$name lies outside the die"
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend findings "$open supply pins are not connected"
}
# Cells are not legal yet after global placement, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::work/reports/ci_grid_$net.txt} message]} {
    lappend findings "grid of $net: $message"
  }
}

# VERDICT
foreach finding $findings {
  puts "CI FAIL $finding"
}
if {[llength $findings]} {
  error "[llength $findings] findings on $::env(STAGE)"
}
puts "CI PASS $::env(STAGE)"
