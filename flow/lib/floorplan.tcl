proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_of {masters} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $masters || ($masters eq "core" && [$master isCore])} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Macros of one master whose instance path matches the wrapper pattern, in name order.
proc find_macros {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {![dict size $found]} {
    error "no $master under $pattern"
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

# Places a macro by its lower-left corner, fixes it, and keeps its pin side clear of cells.
# fakeram pins sit on the macro's west edge, so R0 faces them west and MY east.
proc place_sram {inst x y orient channel} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {$orient eq "MY"} {
    create_blockage -region [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
  } else {
    create_blockage -region [list [expr {$x - $channel}] $y $x [expr {$y + $height}]]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins along the south edge, in the order of the patterns, spread evenly over x_low to x_high
# and snapped to the layer's tracks. Every port must be named exactly once.
proc place_south_pins {patterns layer depth x_low x_high} {
  set names {}
  foreach pattern $patterns {
    set matched [port_names $pattern]
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}$matched
  }
  set all [port_names *]
  if {[lsort -dictionary $names] ne $all} {
    error "pin order does not name every port exactly once"
  }

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set track_pitch [microns [lindex [$grid getGridPatternX 0] 2]]
  set track_offset [microns [lindex [$grid getGridPatternX 0] 0]]
  set width [microns [$tech_layer getWidth]]

  set pitch [expr {($x_high - $x_low) / [llength $names]}]
  if {$pitch < 2 * $track_pitch} {
    error "[llength $names] pins do not fit between $x_low and $x_high um"
  }
  set index 0
  foreach name $names {
    set x [expr {$x_low + ($index + 0.5) * $pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$depth / 2}]] \
      -pin_size [list $width $depth] -placed_status
    incr index
  }
  return [llength $names]
}
