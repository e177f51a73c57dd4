source flow/spmv_slice/setup.tcl
source flow/lib/common.tcl

set corner $::env(CORNER)
set views $::env(ABSTRACT)

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_db $::env(SLICE_DB)

# LEF
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# VIEW CONSTRAINTS
# The slice constraints are read without set_driving_cell, because write_timing_model would count the
# clock port's driver into every arc and the engine would see hold about 25 ps better than it is.
set env(SIGNOFF_MODE) func
set source [open $sdc_file]
set text [read $source]
close $source
set view_sdc $views/${design}_views.sdc
# Tcl reads \b in a pattern as a backspace, and the word boundary is \y.
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}]
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
  error "set_driving_cell left in $view_sdc"
}
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $view_sdc
source $kit/setRC.tcl

# CLOCK TREE
# A slice taken before its clock tree gets one in this session only, so that the views carry an
# insertion delay instead of the delay of one unbuffered net to every flop.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
if {[llength [$clock_net getITerms]] > 64} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -sink_clustering_enable -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# POWER
# The Liberty view carries no power, so the grid analysis of the engine takes the slice's total from
# this report at the typical corner, with the default activity.
if {$corner eq "TT"} {
  report_power > $views/${design}_power.txt
}
