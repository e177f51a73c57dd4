set ::kit $::env(KIT)
set ::work $::env(WORK)
set_thread_count $::env(THREADS)

# KIT VIEWS
# A level above the slice adds the abstracts of its hardened blocks in block_lefs, and their
# Liberty per corner in block_libs.
proc kit_lefs {} {
  set lefs [list $::kit/lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_list {
    lappend lefs $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    lappend lefs $::kit/lef/$macro.lef
  }
  if {[info exists ::block_lefs]} {
    lappend lefs {*}$::block_lefs
  }
  return $lefs
}

# Corner names are the kit's: SS, TT or FF.
proc kit_liberty {corner} {
  set libs {}
  foreach vt $::vt_list {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend libs {*}[glob $::kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*]
    }
  }
  foreach macro $::macro_masters {
    lappend libs $::kit/lib/NLDM/$macro.lib
  }
  if {[info exists ::block_libs]} {
    lappend libs {*}[dict get $::block_libs $corner]
  }
  return $libs
}

proc read_kit {corner} {
  source $::kit/liberty_suppressions.tcl
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
}

# STAGE DATABASES
proc load_stage {stage corner} {
  read_kit $corner
  read_db $::work/$stage.odb
  read_sdc $::sdc_file
  source $::kit/setRC.tcl
  set_dont_use [get_lib_cells $::dont_use]
}

proc save_stage {stage} {
  global_connect
  write_db $::work/$stage.odb
  write_def $::work/$stage.def
}

# REPORTS
proc report_cells {file} {
  set counts [dict create]
  set vt_counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
      set kind buffer
    } elseif {[regexp {^TIE} $name]} {
      set kind tie
    } else {
      set kind logic
    }
    dict incr counts $kind
    if {$kind ni {macro tap}} {
      incr total
      regexp {_ASAP7_75t_(\w+)$} $name -> vt
      dict incr vt_counts $vt
    }
  }

  set stream [open $file w]
  foreach kind {flop logic buffer tie tap macro} {
    puts $stream [format "%-8s %7d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
  }
  puts $stream [format "%-8s %7d" cells $total]
  dict for {vt count} $vt_counts {
    puts $stream [format "vt %-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  set area 0.0
  set macro_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      set area [expr {$area + $size}]
    }
  }
  puts $stream [format "cell_area_um2  %.1f" $area]
  puts $stream [format "macro_area_um2 %.1f" $macro_area]
  close $stream
  puts [exec cat $file]
}

proc report_stage_timing {file} {
  set stream [open $file w]
  puts $stream "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $stream "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $stream "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  close $stream
  puts [exec cat $file]
}
