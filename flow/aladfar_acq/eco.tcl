# ============================================================================
# eco.tcl : functional patch on a routed top
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] groute_settings.tcl]

set dir [results_dir]
file mkdir $dir
file delete -force $dir/6_final_timing.rpt
set block [ord::get_db_block]
set db [ord::get_db]
set prefix [setting ECO_PREFIX]
source [setting ECO_PATCH]
set log [open $dir/7_eco_changes.txt w]

# ----------------------------------------------------------------------------
# Fill out, the rest of the placement held
# ----------------------------------------------------------------------------
remove_fillers

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Names from synthesis keep their brackets escaped in the database, as the
# released registers' do, or the extraction's names do not meet the timer's.
proc eco_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"[" "\\[" "]" "\\]"} $name]
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [eco_name $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# Nets whose pins change lose their wires; the drivers of nets that lose
# loads are checked for dead logic afterwards.
set touched [dict create]
set losing [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# New cells and their connections
# ----------------------------------------------------------------------------
set added {}
foreach item $eco_instances {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco: $name exists already"
  }
  lappend added $inst
  puts $log "added $name $master_name"
}

foreach item $eco_connections {
  lassign $item inst_name pin net_name
  if {$net_name in {1'b0 1'b1}} {
    error "eco: a constant on $inst_name/$pin; tie cells are not added"
  }
  set net [eco_net $net_name]
  [eco_iterm $inst_name $pin] connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Splices: the register's own output moves to a new net, and its old root
# net is driven by the new cone
# ----------------------------------------------------------------------------
foreach item $eco_splices {
  lassign $item register pin own source_name invert
  set iterm [eco_iterm $register $pin]
  set root [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $own]
  touch [eco_net $own]
  dict set losing $own "the net of $register/$pin is driven by the new cone"
  set source [eco_net $source_name]
  touch $root
  touch $source
  # In its own polarity the new cone takes over the root's loads.
  if {!$invert && [llength [$root getBTerms]] == 0} {
    foreach load [$root getITerms] {
      $load disconnect
      $load connect $source
    }
    puts $log "spliced $register/$pin: its loads moved to $source_name"
    continue
  }
  set kind [expr {$invert ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set name ${prefix}splice_[llength $added]
  set inst [odb::dbInst_create $block [$db findMaster $kind] $name]
  lappend added $inst
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $root
  touch $root
  touch $source
  puts $log "spliced $register/$pin through $name ($kind)"
}

# The scan chains go on from the spliced registers themselves.
foreach item $eco_scan_moves {
  lassign $item inst_name pin own invert
  set iterm [eco_iterm $inst_name $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  touch $old_net
  if {$invert} {
    set name ${prefix}scan_[llength $added]
    set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] $name]
    lappend added $inst
    [$inst findITerm A] connect [eco_net $own]
    set net [eco_net ${name}_out]
    [$inst findITerm Y] connect $net
    $iterm connect $net
  } else {
    $iterm connect [eco_net $own]
  }
  touch [eco_net $own]
  dict set losing [$old_net getName] "the scan input $inst_name/$pin stays on its register"
  puts $log "scan input $inst_name/$pin kept on $own"
}

# ----------------------------------------------------------------------------
# Changed endpoints read their new cones
# ----------------------------------------------------------------------------
foreach item $eco_reconnect {
  lassign $item kind inst_name pin port net_name
  set net [eco_net $net_name]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        dict set losing [$port_net getName] "port $port takes its new cone"
      }
    }
    set name ${prefix}port_[llength $added]
    set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    lappend added $inst
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    touch $port_net
    touch $net
    puts $log "port $port driven by $name"
    continue
  }
  set iterm [eco_iterm $inst_name $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old_net
  touch $net
  if {$old_net ne "NULL"} {
    dict set losing [$old_net getName] "$inst_name/$pin takes its new cone"
  }
}

# ----------------------------------------------------------------------------
# Dead logic: cells none of whose outputs is read any more
# ----------------------------------------------------------------------------
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

# With ECO_KEEP_TRIMMED 1 a net that only loses readers keeps its wire,
# whose branch to the removed pin is left open.
set keep_trimmed [setting ECO_KEEP_TRIMMED 0]
set trimmed [dict create]
set removed 0
set queue {}
dict for {name origin} $losing {
  lappend queue [list $name $origin]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net_name origin
  set queue [lrange $queue 1 end]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [net_is_read $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set live 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [net_is_read [$out getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
        lappend inputs [list [[$in getNet] getName] $origin]
        if {$keep_trimmed} {
          dict set trimmed [[$in getNet] getName] 1
        } else {
          touch [$in getNet]
        }
      }
    }
    puts $log "removed [$inst getName] [$master getName]: unread once $origin"
    odb::dbInst_destroy $inst
    incr removed
    lappend queue {*}$inputs
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# New registers take the clock of their nearest sibling
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each new cell goes to the mean place of the placed cells on its nets
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[[$peer getMaster] isBlock]} {
          # a partition pin, not the partition's centre
          set box [$other getBBox]
          set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
          set point [centre $peer]
        }
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

set leaf_load [dict create]
foreach item $eco_registers {
  lassign $item reg_name clock_pin sibling_clock_pin siblings
  set inst [$block findInst [eco_name $reg_name]]
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: $reg_name has no placed neighbour"
  }
  lassign [centre $inst] x y
  # the nearest sibling on a leaf that has taken fewer than four new flops
  set ranked {}
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    lassign [centre $other] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    set leaf [[[$other findITerm $sibling_clock_pin] getNet] getName]
    if {![dict exists $leaf_load $leaf] || [dict get $leaf_load $leaf] < 4} {
      set best $other
      dict incr leaf_load $leaf
      break
    }
  }
  if {$best eq ""} {
    error "eco: no clock sibling for $reg_name"
  }
  set clock_net [[$best findITerm $sibling_clock_pin] getNet]
  [$inst findITerm $clock_pin] connect $clock_net
  touch $clock_net
  puts $log "clock of $reg_name from [$clock_net getName] (beside [$best getName])"
}

foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {VDD VSS}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "eco: [$inst getName]/$pin is left open"
    }
  }
}

# ----------------------------------------------------------------------------
# Legal places for the new cells only
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

global_route -start_incremental
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set held {}
set held_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
    dict set held_names [$inst getName] 1
  }
}
# Mean places pull each new cone onto one point, where the legaliser packs
# it into the nearest free sites and leaves more nets than tracks. The new
# cells get free sites beside them and are spread, the old ones locked.
set pad [setting ECO_PADDING 0]
if {$pad > 0 && [dict size $new_cells] > 0} {
  set_placement_padding -instances [dict keys $new_cells] -left $pad -right $pad
}
set density [setting ECO_DENSITY 0]
if {$density > 0 && [dict size $new_cells] > 0} {
  global_placement -incremental -skip_io -density $density
}
detailed_placement

# The new cones come from synthesis unsized and unbuffered. Only new cells
# are sized, and buffers join only their nets, since every old path met
# timing in the released layout. With ECO_REPAIR 0 the new cells stay as
# synthesis gave them, because the repairs' margins also buffer old nets.
estimate_parasitics -global_routing
foreach inst $held {
  $inst setDoNotTouch 1
}
if {[setting ECO_REPAIR 1]} {
  eval [setting TOP_REPAIR_SCOPE_CMD]
  repair_design
  # Every buffer is one more net to route, so sizing goes first.
  set first [setting ECO_SETUP_FIRST_ARGS none]
  if {$first ne "none"} {
    repair_timing -setup {*}$first
  }
  repair_timing -setup
  detailed_placement
  estimate_parasitics -global_routing
  repair_timing -setup
  repair_timing -hold -hold_margin [setting HOLD_MARGIN]
  detailed_placement
}
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# The repair's buffers count as added cells; new cells that it removed
# are gone from the list.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_names $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend added $inst
    if {![dict exists $new_cells $name]} {
      puts $log "added $name [[$inst getMaster] getName] by the repair"
    }
  }
}
estimate_parasitics -global_routing
timing_summary "ECO, placed" $dir/6_final_timing.rpt

foreach inst $added {
  lassign [centre $inst] x y
  puts $log [format "placed %s at %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Wires of every net whose pins changed are taken up and routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts $log "nets rerouted $rerouted"
if {$keep_trimmed} {
  puts $log "nets trimmed, wires kept [llength [lmap name [dict keys $trimmed] {expr {[$block findNet $name] eq "NULL" || [dict exists $touched $name] ? [continue] : $name}}]]"
}
puts $log "cells added [llength $added], removed $removed"
close $log

eval [setting TOP_DROUTE_CMD] -output_drc $dir/7_eco_drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]

# The incremental route judges only the places where it routed, and left
# shorts against kept wires there. A check of the whole block finds them,
# and the nets in them are routed again.
proc violation_nets {report} {
  set count 0
  set nets [dict create]
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $in
  return [list $count [dict keys $nets]]
}

for {set round 1} {$round <= 4} {incr round} {
  set report $dir/7_eco_check_$round.rpt
  file delete -force $report
  eval [setting TOP_DRC_CHECK_CMD] $report
  if {![file exists $report]} {
    error "eco: the router wrote no violation report"
  }
  lassign [violation_nets $report] count nets
  puts "eco: check $round, $count violations on [llength $nets] nets"
  if {$count == 0} {
    break
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eval [setting TOP_DROUTE_CMD] -output_drc $dir/7_eco_drc_$round.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]
}
if {$count != 0} {
  error "eco: $count violations left after the last round"
}

# ----------------------------------------------------------------------------
# Fill, supplies, database
# ----------------------------------------------------------------------------
filler_placement [setting FILL_CELLS]
check_placement -verbose
global_connect
save_stage 6_final

eval [setting TOP_EXTRACT_CMD]
read_constraints
timing_summary "ECO, routed" $dir/6_final_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 5 >> $dir/6_final_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $dir/6_final_timing.rpt
