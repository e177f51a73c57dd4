# A stage that repairs hold needs the fast corner beside the slow one. Corner names are the kit's.
proc load_stage_corners {stage corners} {
  source $::kit/liberty_suppressions.tcl
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::work/$stage.odb
  read_sdc $::sdc_file
  source $::kit/setRC.tcl
  set_dont_use [get_lib_cells $::dont_use]
}

proc report_corner_timing {file corners} {
  set stream [open $file w]
  foreach corner $corners {
    puts $stream [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $stream
  puts [exec cat $file]
}
