proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in one strip, up its west half and back down its east half, so that the chain starts
# and ends near the port edge. Bands are a few rows tall and walked in alternate directions.
proc order_strip {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set banded {}
    foreach flop $part {
      lassign $flop inst x y
      lappend banded [list [expr {$y / $band}] $x $inst]
    }
    set rows [lsort -integer -unique [lmap flop $banded {lindex $flop 0}]]
    if {$direction eq "down"} {
      set rows [lreverse $rows]
    }
    set east 1
    foreach row $rows {
      set members [lsearch -all -inline -index 0 -integer $banded $row]
      set members [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
      foreach member $members {
        lappend ordered [lindex $member 2]
      }
      set east [expr {!$east}]
    }
  }
  return $ordered
}

# Joins the scan flops into count chains of equal length by location: the die is cut into
# count vertical strips of equal flop count, one chain a strip. Chain i runs from scan_in[i]
# to scan_out[i]. An output port that held a constant keeps its buffer, which is moved from
# the tie onto the last flop. Returns the chains as lists of instances.
proc stitch_scan_chains {count in_port out_port {band_rows 4}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] already has a scan input"
    }
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  set row_height [[lindex [$block getRows] 0] getSite]
  set band [expr {$band_rows * [$row_height getHeight]}]

  set flops [lsort -integer -index 1 $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [order_strip [lrange $flops $first $last] $band]
  }

  set index 0
  foreach chain $chains {
    set in_net [[$block findBTerm "$in_port\[$index\]"] getNet]
    set previous $in_net
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }

    set out_net [[$block findBTerm "$out_port\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$out_port\[$index\] has no driver"
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "$out_port\[$index\] is driven by [$buffer getName], not a buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    incr index
  }

  # The tie loses loads here, and goes once nothing reads it.
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }

  puts "stitch_scan_chains: $total flops in [join [lmap chain $chains {llength $chain}] { + }]"
  return $chains
}

proc write_scan_chains {chains in_port out_port file} {
  set stream [open $file w]
  set index 0
  foreach chain $chains {
    puts $stream "chain $index $in_port\[$index\] $out_port\[$index\] [llength $chain] flops"
    foreach flop $chain {
      puts $stream [string map {\\ {}} [$flop getName]]
    }
    incr index
  }
  close $stream
}
