source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan_chains.tcl
source flow/lib/enable_tree.tcl

load_stage place $slow_corner
set block [ord::get_db_block]

# TOP FLOPS BY CLOCK
set lite_gate [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]]]
set lite_net [[$lite_gate findITerm GCLK] getNet]
set core_net [[$block findBTerm core_clk] getNet]
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [inst_center $inst] x y
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $core_net} {
    lappend core_flops [list $inst $x $y]
  } elseif {$clock eq $lite_net} {
    lappend lite_flops [list $inst $x $y]
  } else {
    error "[$inst getName] is clocked by [$clock getName]"
  }
}

# SEGMENTS
# Top chain k runs from scan_in[k] through a head flop near the port, two chains of slice k/2 and then
# a segment of top flops to scan_out[k]. A slice output would otherwise drive the port straight, and
# that path cannot meet the port budget after the slice's own. The core flops are cut into 16 strips
# of equal count from west to east, so each segment lies near the column of its slice.
set chains 16
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# HEAD FLOPS
# Each chain starts on the core flop nearest its scan_in port, which then drives the slice's scan_in
# pin across the engine in a whole cycle. In r09 the ports, in the south centre channel, drove the
# slices' pins straight, and scan_in[15] and [13] missed setup at SS by up to 24 ps against the
# input budget on their way to slices 7 and 6 in the east column.
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach flop $core_flops {
    lassign $flop inst x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {$nearest < 0} {
    error "no core flop is left for the head of chain $chain"
  }
  lappend heads [lindex $core_flops $nearest 0]
  set core_flops [lreplace $core_flops $nearest $nearest]
  puts [format "scan: chain %d starts on %s, %.1f um from scan_in\[%d\]" $chain \
    [[lindex $heads end] getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}] $chain]
}

# TAIL FLOPS
# Each chain's top segment ends on the core flop nearest its scan_out port, so that the port is
# driven from beside it. In r11 chain 15 ended in the next-frontier array at the east end of the
# spine, 280 um from scan_out[15] in the south centre channel, and the flat timing at SS read
# -14.8 ps against the port's output budget. On the chain that carries the lite flops, the tail is its
# last core flop, before the lockup latch.
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach flop $core_flops {
    lassign $flop inst x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {$nearest < 0} {
    error "no core flop is left for the tail of chain $chain"
  }
  lappend tails [lindex $core_flops $nearest 0]
  set core_flops [lreplace $core_flops $nearest $nearest]
  puts [format "scan: chain %d ends on %s, %.1f um from scan_out\[%d\]" $chain \
    [[lindex $tails end] getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}] $chain]
}

set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend segments [order_strip [lrange $core_flops $first $last] [expr {4 * $row_height}]]
}

# The lite flops end the chain whose strip holds their mean x, behind a lockup latch on core_clk.
# In shift mode lite_clk runs at the core rate from another branch of the tree, and the latch, open
# while core_clk is low, holds the last core bit until the lite edge has passed.
set lite_x 0
foreach flop $lite_flops {
  set lite_x [expr {$lite_x + [lindex $flop 1]}]
}
set lite_x [expr {$lite_x / max(1, [llength $lite_flops])}]
set west_count 0
foreach flop $core_flops {
  if {[lindex $flop 1] < $lite_x} {
    incr west_count
  }
}
set lite_chain [expr {min($chains - 1, $west_count * $chains / $total)}]
set lite_order [order_strip $lite_flops [expr {4 * $row_height}]]

# STITCH
proc chain_net {block name previous_inst} {
  set net [[$previous_inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$previous_inst findITerm QN] connect $net
  }
  return $net
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
foreach inst [slice_instances] {
  regexp {(\d+)\D*$} [$inst getName] -> index
  set slices($index) $inst
}
# The buffers that the placement stage put between a scan_in port and its slice pin are taken out,
# up to the port's own input buffer, so that the head flop sits on the port's net. Returns that net.
proc unbuffer_scan_input {block pin port} {
  set port_net [$port getNet]
  set net [$pin getNet]
  $pin disconnect
  while {$net ne $port_net} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 0 || [llength [$net getBTerms]]} {
      error "[$pin getName]: the net [$net getName] is not a buffered wire from [$port getName]"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      error "[$pin getName]: [$driver getName] between it and [$port getName] is not a buffer"
    }
    set input_net [[lindex $inputs 0] getNet]
    if {$input_net eq $port_net && [string match input* [$driver getName]]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
  return $net
}

# The buffers that the placement stage put between a slice's scan_out pin and its port are taken out,
# up to the port's own output buffer, whose input is returned. They ran from the slice's pin, and a
# tail flop beside the port drove the port back through them: in a trial on r11's placement the
# path from chain 13's tail, 141 um from scan_out[13], went through eight of them and read -101.6 ps.
proc unbuffer_scan_output {block load port} {
  set port_net [$port getNet]
  while {1} {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "[$inst getName] between a slice and [$port getName] is not a buffer"
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq $port_net} {
      return $load
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1 || [llength [$net getBTerms]]} {
      error "the net [$net getName] is not a buffered wire to [$port getName]"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set load [lindex $next 0]
  }
}

set stream [open $::work/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice $slices([expr {$chain / 2}])
  set head [lindex $heads $chain]
  set slice_in [$slice findITerm "scan_in\[[expr {2 * ($chain % 2)}]\]"]
  set port_net [unbuffer_scan_input $block $slice_in [$block findBTerm "scan_in\[$chain\]"]]
  [$head findITerm SI] connect $port_net
  $slice_in connect [chain_net $block "scan_chain${chain}_[$head getName]" $head]
  set slice_pin [$slice findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
  set previous [$slice_pin getNet]
  set loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$previous getBTerms]]} {
    error "scan_out of [$slice getName] for chain $chain does not reach the port through one buffer"
  }
  foreach load $loads {
    $load disconnect
  }
  set loads [list [unbuffer_scan_output $block [lindex $loads 0] [$block findBTerm "scan_out\[$chain\]"]]]

  set members [list [$head getName]]
  foreach flop [concat [lindex $segments $chain] [list [lindex $tails $chain]]] {
    [$flop findITerm SI] connect $previous
    set previous [chain_net $block "scan_chain${chain}_[$flop getName]" $flop]
    lappend members [$flop getName]
  }
  if {$chain == $lite_chain} {
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set anchor [lindex $lite_order 0]
    $latch setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $core_net
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    lappend members "# lockup latch [$latch getName]"
    foreach flop $lite_order {
      [$flop findITerm SI] connect $previous
      set previous [chain_net $block "scan_chain${chain}_[$flop getName]" $flop]
      lappend members [$flop getName]
    }
  }
  foreach load $loads {
    $load connect $previous
  }

  puts $stream "chain $chain scan_out\[$chain\] head [$head getName], then [$slice getName] from [[$slice_in getMTerm] getName] to [[$slice_pin getMTerm] getName], then [expr {[llength $members] - 1}] cells"
  foreach member $members {
    puts $stream [string map {\\ {}} $member]
  }
}
close $stream
puts "scan: [llength $core_flops] core flops and [llength $lite_flops] lite flops in $chains segments, lite flops on chain $lite_chain"

# SCAN ENABLE
build_enable_tree scan_en 24 BUFx12f_ASAP7_75t_L

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

save_stage scan
write_verilog $::work/scan.v
