# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# Flops that get a scan twin: masters named in SCAN_FLOP_SWAP, less those
# that SCAN_KEEP_REGEX names (synchronizer first stages, rate mux chains).
proc scan_swap_candidates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set twin {}
  foreach pair [setting SCAN_FLOP_SWAP] {
    lassign [split $pair :] plain scan
    set twin($plain) $scan
  }
  set keep [setting SCAN_KEEP_REGEX]
  set result {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
      continue
    }
    if {![info exists twin($base)]} {
      continue
    }
    if {[regexp $keep [$inst getName]]} {
      continue
    }
    set scan_master [$db findMaster $twin($base)_ASAP7_75t_$vt]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "scan twin $twin($base)_ASAP7_75t_$vt of [$inst getName] is not in the views"
    }
    lappend result [list $inst $scan_master]
  }
  return $result
}

# Each flop is rebuilt as its twin with the same name, place and nets; SE
# takes the scan enable port, SI stays open until stitching.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable_term [$block findBTerm [setting SCAN_ENABLE_PORT]]
  set enable_net [$enable_term getNet]
  set count 0
  foreach candidate [scan_swap_candidates] {
    lassign $candidate inst scan_master
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan swap: $count flops"
  return $count
}

proc scan_flops {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a snake over bands of rows, alternating direction.
proc scan_snake {insts bands} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[inst_centre $inst] $inst]
  }
  if {[llength $keyed] == 0} {
    return {}
  }
  set keyed [lsort -integer -index 1 $keyed]
  set per_band [expr {int(ceil(double([llength $keyed]) / $bands))}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set part [lrange $keyed [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {$band % 2 == 0} {
      set part [lsort -integer -index 0 $part]
    } else {
      set part [lsort -integer -decreasing -index 0 $part]
    }
    foreach item $part {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# One chain: scan_in port, SI through QN, last QN to the scan_out port.
# The scan_out port loses its tie and is driven by the chain.
proc scan_chain {index flops} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm [lindex [setting SCAN_IN_PORTS] $index]]
  set out_term [$block findBTerm [lindex [setting SCAN_OUT_PORTS] $index]]
  if {[llength $flops] == 0} {
    error "scan chain $index has no flops"
  }
  set previous [$in_term getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && $old_net ne ""} {
    remove_unloaded $old_net
  }
  $out_term connect $previous
  puts "scan chain $index: [llength $flops] flops"
}

# The tie and buffers that held a scan output low go once nothing reads them.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Tails, where given, are lists of flops that end their chains in that
# order, each group as a snake of its own behind the rest of its slice. A
# level puts there the flops that its tree clocks early, so that no chain
# link runs from an early flop to a later one.
proc scan_stitch {{tails {}}} {
  set ::scan_tail_group {}
  set index 0
  foreach group $tails {
    foreach flop $group {
      dict set ::scan_tail_group $flop $index
    }
    incr index
  }
  set ::scan_tail_count $index

  set core_names {}
  foreach cell [all_registers -clock [get_clocks [setting SCAN_CORE_CLOCK]]] {
    dict set core_names [get_full_name $cell] 1
  }
  set core {}
  set port {}
  foreach flop [scan_flops] {
    # database names carry their brackets escaped, timing names do not
    if {[dict exists $core_names [string map {\\ {}} [$flop getName]]]} {
      lappend core $flop
    } else {
      lappend port $flop
    }
  }

  # a level whose flops are all on the core clock has its port chains "none"
  set port_chains [setting SCAN_PORT_CHAINS]
  if {$port_chains eq "none"} {
    set port_chains {}
  }
  scan_slices $port $port_chains
  scan_slices $core [setting SCAN_CORE_CHAINS]
}

# Flops of one clock in vertical slices, one slice a chain, each a snake.
proc scan_slices {flops chains} {
  if {[llength $chains] == 0} {
    if {[llength $flops] > 0} {
      error "scan: [llength $flops] flops and no chain for them"
    }
    return
  }
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [inst_centre $flop] 0] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set slices [llength $chains]
  set per_slice [expr {int(ceil(double([llength $keyed]) / $slices))}]
  for {set i 0} {$i < $slices} {incr i} {
    set slice {}
    foreach item [lrange $keyed [expr {$i * $per_slice}] [expr {($i + 1) * $per_slice - 1}]] {
      lappend slice [lindex $item 1]
    }
    scan_chain [lindex $chains $i] [scan_tail_order $slice]
  }
}

proc scan_tail_order {slice} {
  set parts [lrepeat [expr {$::scan_tail_count + 1}] {}]
  foreach flop $slice {
    set part 0
    if {[dict exists $::scan_tail_group $flop]} {
      set part [expr {[dict get $::scan_tail_group $flop] + 1}]
    }
    lset parts $part [concat [lindex $parts $part] [list $flop]]
  }
  set ordered {}
  foreach part $parts {
    set bands [expr {max(1, [llength $part] / 40)}]
    lappend ordered {*}[scan_snake $part $bands]
  }
  return $ordered
}
