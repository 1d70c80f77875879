# ============================================================================
# floorplan.tcl : outline, rows, tracks and taps of the port partition
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common edge.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with each flop counted as its scan twin
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach candidate [scan_swap_candidates] {
  lassign $candidate inst scan_master
  set plain [$inst getMaster]
  set scan_area [expr {$scan_area + (double([$scan_master getWidth]) - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area + $scan_area) / ([setting CORE_UTILIZATION] / 100.0)}]
puts [format "floorplan: cells %.1f um2, scan twins add %.1f um2, core %.1f um2" $cell_area $scan_area $core_area]

# North pins need PIN_TRACKS tracks each between the strap pairs, and the
# clock pins a gap on either side: widen the die until the edge holds them.
proc north_pin_counts {} {
  set data 0
  set clocks 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(.*?)(?:\[(\d+)\])?$} [$bterm getName] -> base]} {
      continue
    }
    if {$base in [setting PIN_NORTH]} {
      incr data
    } elseif {$base in [setting PIN_NORTH_CENTRE]} {
      incr clocks
    }
  }
  return [list $data $clocks]
}

# strap pairs as pdn.tcl lays them, from the core's west edge
proc strap_ranges {core_llx width} {
  set strap_width [setting PDN_STRAP_WIDTH]
  set span [expr {2 * $strap_width + [setting PDN_STRAP_SPACING]}]
  set ranges {}
  for {set x [expr {$core_llx + [setting PDN_STRAP_OFFSET]}]} {$x < $width} {set x [expr {$x + [setting PDN_STRAP_PITCH]}]} {
    lappend ranges [list [expr {$x - $strap_width / 2}] [expr {$x - $strap_width / 2 + $span}]]
  }
  return $ranges
}

set site_width [setting SITE_WIDTH]
set row_height [setting ROW_HEIGHT]
lassign [setting CORE_MARGIN_ROWS] north_rows south_rows
set margin_x [setting CORE_MARGIN_X]
lassign [north_pin_counts] data_count clock_count
set sites [expr {int(ceil(([setting CORE_MIN_WIDTH] - 2 * $margin_x) / $site_width))}]
while 1 {
  set width [expr {$sites * $site_width + 2 * $margin_x}]
  set slots [free_slots [strap_ranges $margin_x $width] 0.0 $width]
  if {[llength [north_layout $slots [expr {$width / 2}] $data_count $clock_count]]} {
    break
  }
  incr sites 4
}
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
if {$rows % 2} {
  incr rows
}

# The outline stays within the goal set at the RTL freeze, so that a later
# netlist change raises the utilization rather than the top's die.
set die_width [expr {$core_width + 2 * $margin_x}]
set edge_height [expr {($south_rows + $north_rows) * $row_height}]
set goal_rows [expr {int(floor(([setting DIE_AREA_GOAL] / $die_width - $edge_height) / $row_height))}]
if {$goal_rows % 2} {
  incr goal_rows -1
}
if {$rows > $goal_rows} {
  puts "floorplan: $rows rows at the start utilization, $goal_rows within the outline goal"
  set rows $goal_rows
}
set core_height [expr {$rows * $row_height}]

set core_llx $margin_x
set core_lly [expr {$south_rows * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $north_rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, %d north pins" \
  $die_urx $die_ury $core_width $core_height $rows $sites [expr {$data_count + $clock_count}]]

initialize_floorplan -site [setting PLACE_SITE] \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [setting MAKE_TRACKS]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# taps and end caps
tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL_NAME] \
  -endcap_master [setting TAP_CELL_NAME]

set utilization [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%% with scan flops" $utilization]
save_stage 2_1_floorplan
