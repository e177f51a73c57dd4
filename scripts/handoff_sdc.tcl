source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl

set corners {SS TT FF}
set out $::env(OUT)
if {$::env(SIGNOFF_MODE) ni {func shift}} {
  error "handoff_sdc: SIGNOFF_MODE is $::env(SIGNOFF_MODE), not func or shift"
}

# LAYOUT AT EVERY CORNER
# All three corners are loaded, so that at_mean_arrival picks a reference pin that is near the mean
# clock arrival at every corner and one file serves them all.
source $::kit/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach lef [kit_lefs] {
  read_lef $lef
}
read_db $::work/final.odb
foreach corner $corners {
  read_spef -corner $corner $::work/views/${design}_$corner.spef
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp -digits 3 $out.tmp

# write_sdc names a library cell with its library, which for a block view is the corner's
# (spmv_slice_SS/spmv_slice). The library is replaced by a wildcard, so that a session with any one
# corner loaded matches the cell, and lines that then repeat are dropped.
set source [open $out.tmp]
set lines [split [read $source] \n]
close $source
set kept {}
set seen [dict create]
foreach line $lines {
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[string match *get_lib_cells* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# write_sdc gives values in the units of the first Liberty file read, which are the kit's (ps and fF),
# and says nothing of them. set_units makes a reader with other units warn.
# write_sdc writes the timer setting that the reset bound needs only at the end of its file, so the
# copy also sets it at the top.
set stream [open $out w]
puts $stream "set_units -time ps -capacitance fF"
if {$::sta_preset_clear_arcs_enabled} {
  puts $stream "set ::sta_preset_clear_arcs_enabled 1"
}
puts $stream [join $kept \n]
close $stream
file delete $out.tmp
