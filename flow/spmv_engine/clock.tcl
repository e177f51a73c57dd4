source flow/spmv_engine/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock_arrivals.tcl
source flow/lib/corners.tcl

set corners {SS FF}
load_stage_corners scan $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm core_clk] getNet]
set clock_gate_inst [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]]]

# SLICE CLOCK PINS
# The slices carry about 230 ps of tree of their own, so they are taken off before the tree is built
# and fed by a branch of their own below, which is then balanced against the top flops.
set slice_pins {}
foreach slice [slice_instances] {
  set pin [$slice findITerm core_clk]
  lappend slice_pins $pin
  $pin disconnect
}

# TOP TREE
# The platform estimates clock wires at 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
set top_roots {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_roots $iterm
  }
}

# The tree is built with one root for the clock gate and one for the registers. The register roots
# are the top roots whose trees do not hold the gate.
set lite_root [$clock_gate_inst findITerm CLK]
while {[$lite_root getNet] ne $core_net} {
  set lite_root [[[[$lite_root getNet] getFirstOutput] getInst] findITerm A]
}
set core_roots {}
foreach iterm $top_roots {
  if {$iterm ne $lite_root} {
    lappend core_roots $iterm
  }
}

# SYNCHRONIZER LEAVES
# The reset synchronizers are fixed beside the clock root, and the tree clusters them with flops
# elsewhere: in r09 their leaf buffer (BUFx8, 21 sinks) stood away from them, and 17.7 ps of wire at
# TT took three of their clock pins to 69.8 ps of slew against the 60 ps limit. The synchronizers of
# each leaf get a buffer of their own beside them, driven from the net that drove their leaf.
set sync_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm RESETN] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set leaf [$net getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  dict lappend sync_groups [$net getName] $clock_pin
}
set sync_index 0
dict for {leaf_net clock_pins} $sync_groups {
  set leaf [[[$block findNet $leaf_net] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set x 0
  set y 0
  foreach pin $clock_pins {
    set box [[$pin getInst] getBBox]
    set x [expr {$x + double([$box xMin] + [$box xMax]) / 2 / [llength $clock_pins]}]
    set y [expr {$y + double([$box yMin] + [$box yMax]) / 2 / [llength $clock_pins]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkbuf_sync_$sync_index]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sync_$sync_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $net
  }
  puts "clock: [llength $clock_pins] synchronizer clock pins moved from [$leaf getName] to clkbuf_sync_$sync_index"
  incr sync_index
}

# SLICE BRANCH
# An H of BUFx12f in the spine: a root between the four columns, one buffer for each half and one
# for each column, which drives the north and south slice pins across the spine.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set columns {}
foreach pin $slice_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
  lappend pin_ys $y
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "expected four slice columns, found [llength $column_xs]"
}

set half_xs {}
foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  lappend half_xs $half_x
  set half($side) [place_buffer clkbuf_slices_$side BUFx12f_ASAP7_75t_L $half_x $spine_y]
  set half_net($side) [clock_net clknet_slices_$side]
  [$half($side) findITerm Y] connect $half_net($side)
  foreach column_x $pair {
    set column [place_buffer clkbuf_slices_column_[lsearch $column_xs $column_x] BUFx12f_ASAP7_75t_L $column_x $spine_y]
    [$column findITerm A] connect $half_net($side)
    set column_net [clock_net clknet_slices_column_[lsearch $column_xs $column_x]]
    [$column findITerm Y] connect $column_net
    foreach pin [dict get $columns $column_x] {
      $pin connect $column_net
    }
  }
}

set root [place_buffer clkbuf_slices_root BUFx12f_ASAP7_75t_L [expr {([lindex $half_xs 0] + [lindex $half_xs 1]) / 2.0}] $spine_y]
set root_net [clock_net clknet_slices_root]
[$root findITerm Y] connect $root_net
foreach side {west east} {
  [$half($side) findITerm A] connect $root_net
}
[$root findITerm A] connect $core_net
detailed_placement

# BALANCE
# Three branches are balanced at the slow corner on their mean arrivals: the top core flops, the
# lite flops behind the clock gate, and the slice flops, taken as the slice pin plus the internal
# latency of the slice view. The slices sit behind about 230 ps of their own tree, so each step puts
# one more buffer ahead of the early one of the gate and the core register tree, and ahead of the
# early one of the slice branch and the whole top tree. The lite tree was shallower in r09, and
# spread over 150 um in a later placement.
set ::clock_tree_built 1
read_sdc $::sdc_file
set stream [open $::abstract/${slice_master}_SS.latency]
if {![regexp {mean ([0-9.]+)} [read $stream] -> slice_latency]} {
  error "no mean latency in $::abstract/${slice_master}_SS.latency"
}
close $stream

proc insert_delay {name loads} {
  set driver_net [[lindex $loads 0] getNet]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set buffer [place_buffer $name BUFx4f_ASAP7_75t_L $x $y]
  set net [clock_net clknet_$name]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set slice_loads [list [$root findITerm A]]
set lite_loads [list [$clock_gate_inst findITerm CLK]]
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "name == core_clk"]
# One BUFx4f step moves a branch by about 18 ps, so the window is a little wider than a step.
set tolerance 10.0
set steps 32
for {set step 0} {$step <= $steps} {incr step} {
  estimate_parasitics -placement
  lassign [arrival_window [clock_pin_arrivals {spmv_slice ICG*} core_clk]] core_min core_mean core_max
  lassign [arrival_window [clock_pin_arrivals {spmv_slice ICG*} lite_clk]] lite_min lite_mean lite_max
  set pin_sum 0.0
  foreach pin $slice_clock_pins {
    set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
  }
  set pin_mean [expr {$pin_sum / [llength $slice_clock_pins]}]
  set slice_gap [expr {$core_mean - $pin_mean - $slice_latency}]
  set lite_gap [expr {$core_mean - $lite_mean}]
  puts [format "balance %d: core %.1f to %.1f mean %.1f, lite %.1f to %.1f mean %.1f, slice pins %.1f, slice flops about %.1f" \
    $step $core_min $core_max $core_mean $lite_min $lite_max $lite_mean $pin_mean [expr {$pin_mean + $slice_latency}]]
  if {abs($slice_gap) <= $tolerance && abs($lite_gap) <= $tolerance} {
    break
  }
  if {$step == $steps} {
    error "clock branches not balanced after $steps steps"
  }
  if {$lite_gap > $tolerance} {
    set lite_loads [list [insert_delay clkbuf_lite_delay_$step $lite_loads]]
  } elseif {$lite_gap < -$tolerance} {
    set core_roots [list [insert_delay clkbuf_core_delay_$step $core_roots]]
  }
  if {$slice_gap > $tolerance} {
    set slice_loads [list [insert_delay clkbuf_slices_delay_$step $slice_loads]]
  } elseif {$slice_gap < -$tolerance} {
    set top_loads {}
    foreach iterm [$core_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne [lindex $slice_loads 0]} {
        lappend top_loads $iterm
      }
    }
    insert_delay clkbuf_top_delay_$step $top_loads
  }
}
detailed_placement
write_db $::work/clock_tree.odb

# TIMING WITH THE TREE
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again.
read_sdc $::sdc_file
estimate_parasitics -placement
file mkdir $::work/reports
report_corner_timing $::work/reports/clock_timing_cts.txt $corners

# REPAIR
# test_mode is released for slew repair, because repair skips a held input.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_last_gasp
# With both corners in one session, OpenSTA gives the generated lite clocks the slow corner's latency
# at FF too, so their hold reads false here: in r11 the FF hold read -208.9 ps over 5,243 endpoints,
# where a session with FF alone read +8.4 ps. r10 inserted 6,120 hold buffers for such misses. Here
# hold is repaired on core_clk paths alone, with setup at SS in view; paths that start or end on a
# lite clock are repaired after this session with FF alone (flow/spmv_engine/hold.tcl).
set_false_path -hold -from [get_clocks {lite_clk lite_clk_out}]
set_false_path -hold -to [get_clocks {lite_clk lite_clk_out}]
# Scan links keep 10 ps: the slice's whole run read its worst link 4.5 ps under the 20 ps that its
# flow had kept on estimated wires (r10).
repair_hold 20 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage clock

# REPORTS
report_cells $::work/reports/clock_cells.txt
report_corner_timing $::work/reports/clock_timing.txt $corners
report_clock_latency -include_internal_latency > $::work/reports/clock_latency.txt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::work/reports/clock_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::work/reports/clock_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/reports/clock_electrical.txt
