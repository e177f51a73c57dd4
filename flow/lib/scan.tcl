# Each DFFHQN becomes the SDFH of the same drive and Vt under the same name, and its SE pin
# joins the scan enable port. SI stays open until the chains are stitched after placement.
# swapMaster refuses masters with more pins, so the flop is created afresh. Sequential cells
# whose master matches a pattern in exempt (clock gates, synchronizers) are left as they are.
proc swap_scan_flops {scan_enable_port {exempt {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable_port]
  if {$enable eq "NULL"} {
    error "no net on port $scan_enable_port"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || ![$master isSequential] || [string match SDFH* $name]} {
      continue
    }
    set kept 0
    foreach pattern $exempt {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend left "[$inst getName] ($name)"
    }
  }
  if {[llength $left]} {
    error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
  }
  puts "swap_scan_flops: $swapped flops swapped"
  return $swapped
}
