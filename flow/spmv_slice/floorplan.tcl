source flow/spmv_slice/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl

load_stage synth $slow_corner

# OUTLINE
# The engine is 4 slices plus 3 column channels wide and 2 slices plus the spine tall. Keeping
# it 2:1 needs width = height + (2 * spine - 3 * channel) / 4.
set cell_area [area_of core]
set macro_area [area_of $macro_masters]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set excess [expr {(2 * $spine_width - 3 * $column_channel) / 4}]
set offset [expr {$excess + $port_margin}]
set core_height [expr {(sqrt($offset ** 2 + 4 * $core_area) - $offset) / 2}]
set height [expr {ceil($core_height / 0.27) * 0.27 + $port_margin}]
set width [expr {round(($height + $excess) / 0.054) * 0.054}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $width $height $cell_area $macro_area]

# The rows start above the port margin, so that the pins on the south edge never meet the
# via stacks of the bottom rail.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $port_margin $width $height] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# SRAM PIN TRACKS
# fakeram pins are 24 nm squares on M4. With the macro's origin half an M4 pitch off the
# track grid, as the outline's 0.27 um steps put it, the detailed router found no path into
# some of them (DRT-0255). Every macro is therefore moved down onto a y where its pins sit
# on the M4 tracks.
proc on_pin_tracks {master y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M4]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count pitch
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set low [expr {round($y * $dbu) - ($origin - $center)}]
  return [expr {double($origin - $center + ($low / $pitch) * $pitch) / $dbu}]
}

# ROW-INDEX STORE
# Four 128x64 macros stand in a column in the north-west corner, mirrored so that their
# pins face east toward the fetch logic. They are kept 0.96 um apart, because rd_out[0] lies
# 48 nm above the macro's lower edge, and against the obstruction of an abutting macro below
# it breaks the M4 spacing rule whatever the router does.
set stack_gap 0.96
set y [expr {$height + $stack_gap}]
foreach inst [find_macros fakeram7_128x64 $row_index_macros] {
  set y [on_pin_tracks [$inst getMaster] [expr {$y - $stack_gap - [microns [[$inst getMaster] getHeight]]}]]
  place_sram $inst 0 $y MY $pin_channel
}

# COLUMN TABLE AND ACCUMULATORS
# Six 256x32 macros along the north edge, packed against the east edge, column table first.
# Each keeps its pin channel on its west side.
set north_row [concat [find_macros fakeram7_256x32 $column_table_macros] \
  [find_macros fakeram7_256x32 $accumulator_macros]]
if {[llength $north_row] != 6} {
  error "expected 6 macros in the north row, found [llength $north_row]"
}
set x $width
foreach inst [lreverse $north_row] {
  set master [$inst getMaster]
  set x [expr {$x - [microns [$master getWidth]]}]
  place_sram $inst $x [on_pin_tracks $master [expr {$height - [microns [$master getHeight]]}]] R0 $pin_channel
  set x [expr {$x - $pin_channel}]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed by the floorplan"
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
place_south_pins $pin_order $pin_layer $pin_depth 1.0 [expr {$width - 1.0}]

# POWER GRID
source flow/spmv_slice/pdn.tcl

# SAVE
save_stage floorplan
file mkdir $::work/reports
report_cells $::work/reports/floorplan_cells.txt
