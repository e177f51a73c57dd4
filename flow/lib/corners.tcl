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

# HOLD REPAIR
# A scan link, one flop's QN straight into its neighbour's SI, keeps about 17 ps of hold at FF before
# any skew (33 ps clock to QN, 7 ps hold time, 10 ps of uncertainty), under the 20 ps that the other
# paths keep on estimated wires. In r12's clock stage 4,599 of the 5,041 endpoints under that margin
# were such links, and they took most of its 2,833 hold buffers. The links are repaired to a margin
# of their own. Hold cells (HB*) are barred by the platform's *xp* pattern and freed for this alone.
proc repair_hold {margin link_margin} {
  set links [get_pins -hierarchical */SI]
  set_false_path -hold -to $links
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  set keys(-to) $links
  array set flags {}
  set arg_error 0
  sta::reset_path_cmd NULL {} [sta::parse_to_arg keys flags arg_error] min
  repair_timing -hold -hold_margin $link_margin -max_buffer_percent 40
  set_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
}
