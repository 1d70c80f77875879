# ============================================================================
# clock.tcl : clock mux cells held beside their clock pins
# ============================================================================

# Cells on the way from a clock port to the first registers or clock gates:
# the rate mux and the test muxes, found by following the nets.
proc clock_path_cells {port depth} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  set cells {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]
            || $inst in $cells} {
          continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# The placer sees ideal clocks and puts the muxes beside their select pins;
# they go instead into the core row next to the clock pin, side by side, and
# stay fixed through global placement. CLOCK_ANCHOR_GROUPS adds the cells of
# a module (port=regexp), such as the rate mux's select chains.
proc anchor_clock_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set placed {}
  foreach anchor [setting CLOCK_ANCHORS] {
    lassign [split $anchor :] port side
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set rows_by_y [lsort -integer -index 0 [lmap row $rows {list [lindex [$row getOrigin] 1] $row}]]
    set row [lindex [lindex $rows_by_y [expr {$side eq "north" ? "end" : 0}]] 1]
    set site_width [[$row getSite] getWidth]
    set cells {}
    set group {}
    foreach entry [setting CLOCK_ANCHOR_GROUPS] {
      lassign [split $entry =] group_port pattern
      if {$group_port eq $port} {
        foreach inst [$block getInsts] {
          if {[regexp $pattern [$inst getName]]} {
            lappend group $inst
          }
        }
      }
    }
    foreach inst [concat [clock_path_cells $port [setting CLOCK_ANCHOR_DEPTH]] $group] {
      if {$inst ni $placed} {
        lappend cells $inst
        lappend placed $inst
      }
    }
    set total 0
    foreach inst $cells {
      incr total [[$inst getMaster] getWidth]
    }
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {$row_x + (($pin_x - $total / 2 - $row_x) / $site_width) * $site_width}]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      puts "clock anchor: [$inst getName] at [format %.2f [expr {double($x) / $dbu}]] beside $port"
    }
  }
  return $placed
}

proc release_clock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
