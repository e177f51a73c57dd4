set design spmv_engine
set sdc_file constraints/spmv_engine.sdc
set vt_list {L SL}
set macro_masters {}
set slow_corner SS

# SLICE ABSTRACT
set slice_master spmv_slice
set abstract $::env(ABSTRACT)
set block_lefs [list $abstract/$slice_master.lef]
set block_libs [dict create]
foreach view_corner {SS TT FF} {
  dict set block_libs $view_corner $abstract/${slice_master}_$view_corner.lib
}

# SCAN
set scan_enable_port scan_en
set scan_exempt {ICG* DFFASRHQN*}     ;# lite clock gate and reset synchronizers

# FLOORPLAN
set column_channel 12.0          ;# plain channels between slice columns
set min_spine 30.0
set row_halo_y 2.0               ;# spine rows kept clear of the slice port edges
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# PINS
set west_pins {fr_* tl_*}
set east_pins {nf_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_clearance 1.0           ;# centre channel pins kept this far from the slice edges

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# PLACEMENT
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    error "expected 8 instances of $::slice_master, found [llength $slices]"
  }
  return $slices
}
