# ============================================================================
# pdn.tcl : power grid of the top, M1 rails to the M9 mesh
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 follow the stock pitches. M7 pairs sit between the reserved M7
# stripes, one pair a stripe period, and carry the mesh down to M6.
define_pdn_grid -name top -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid top -layer M1 -width [setting PDN_RAIL_WIDTH] -followpins
add_pdn_stripe -grid top -layer M2 -width [setting PDN_RAIL_WIDTH] -followpins
foreach layer {M5 M6 M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width [setting PDN_${layer}_WIDTH] \
    -spacing [setting PDN_${layer}_SPACING] -pitch [setting PDN_${layer}_PITCH] \
    -offset [setting PDN_${layer}_OFFSET]
}
# M7 pairs follow the reserved stripes, just east of each one.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] > 0} {
    dict set stripes [$box xMin] [$box dx]
  }
}
set stripe_starts [lsort -integer [dict keys $stripes]]
if {[llength $stripe_starts] < 2} {
  error "pdn: no M7 stripes; run the floorplan first"
}
set stripe_width [dict get $stripes [lindex $stripe_starts 0]]
set stripe_pitch [expr {double([lindex $stripe_starts 1] - [lindex $stripe_starts 0]) / $dbu}]
set core_llx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set first_pair [expr {double([lindex $stripe_starts 0] + $stripe_width) / $dbu + [setting PDN_M7_CLEARANCE]}]
set m7_offset [expr {fmod($first_pair - $core_llx, $stripe_pitch)}]
add_pdn_stripe -grid top -layer M7 -width [setting PDN_M7_WIDTH] \
  -spacing [setting PDN_M7_SPACING] -pitch [format %.3f $stripe_pitch] \
  -offset [format %.3f $m7_offset]

# The stock via arrays break the V6 and V8 spacing rules at these widths.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [setting PDN_CUT_PITCH_M6_M7]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [setting PDN_CUT_PITCH_M8_M9]

# ----------------------------------------------------------------------------
# SRAMs: M5 straps over the macro reach its M4 supply pins
# ----------------------------------------------------------------------------
# The straps keep 2 um from both side edges, so the pin edge stays free for
# the signal vias whichever way the macro faces.
define_pdn_grid -macro -cells [setting FP_SRAM_MASTER] -name sram \
  -voltage_domains {CORE} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width [setting PDN_M5_WIDTH] \
  -spacing [setting PDN_M5_SPACING] -pitch 3.0 -offset 2.0 -number_of_straps 5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Partitions: denser M6 and M7 over each one
# ----------------------------------------------------------------------------
# Each partition draws its current from its M5 straps. Over a partition the
# core grid's M6 gives way to denser and wider pairs, and M7 pairs fill the
# free width between the reserved stripes, since the top's own routes there
# are few. The M7 pairs are placed in die coordinates, one grid a partition,
# because the stripes do not repeat with the partitions.
set partition_m7 [setting PDN_PARTITION_M7_PAIRS]
set m7_pair [expr {2 * [setting PDN_PARTITION_M7_WIDTH] + [setting PDN_PARTITION_M7_SPACING]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [setting FP_PARTITION_MASTER]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  define_pdn_grid -macro -instances $name -name part_$name \
    -voltage_domains {CORE} -halo [lrepeat 4 [setting FP_PARTITION_HALO]]

  # M6 pairs in the core grid's phase
  set m6_pitch [setting PDN_PARTITION_M6_PITCH]
  set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu + [setting PDN_M6_OFFSET]}]
  set m6_offset [expr {fmod($core_y0 - $lly + 100 * $m6_pitch, $m6_pitch)}]
  add_pdn_stripe -grid part_$name -layer M6 -width [setting PDN_PARTITION_M6_WIDTH] \
    -spacing [setting PDN_PARTITION_M6_SPACING] -pitch $m6_pitch -offset [format %.3f $m6_offset]

  # M7 pairs, evenly across each free width that lies over the partition
  foreach start $stripe_starts {
    set free_x0 [expr {double($start + $stripe_width) / $dbu + [setting PDN_M7_CLEARANCE]}]
    set free_x1 [expr {double($start) / $dbu + $stripe_pitch - [setting PDN_M7_CLEARANCE]}]
    set step [expr {($free_x1 - $free_x0 - $m7_pair) / max(1, $partition_m7 - 1)}]
    for {set k 1} {$k < $partition_m7} {incr k} {
      set x [expr {$free_x0 + $k * $step}]
      if {$x < $llx || $x + $m7_pair > $urx} {
        continue
      }
      add_pdn_stripe -grid part_$name -layer M7 -width [setting PDN_PARTITION_M7_WIDTH] \
        -spacing [setting PDN_PARTITION_M7_SPACING] -pitch 0 -offset [format %.3f [expr {$x - $llx}]] \
        -number_of_straps 1
    }
  }
  add_pdn_connect -grid part_$name -layers {M5 M6}
  add_pdn_connect -grid part_$name -layers {M6 M7} -cut_pitch [setting PDN_CUT_PITCH_M6_M7]
  add_pdn_connect -grid part_$name -layers {M7 M8}
}

pdngen

# Where a partition's halo cuts a core M7 pair, pdngen leaves a sliver of
# M7 (32 to 160 nm) whose vias to M8 break the V7 enclosure rule. The
# slivers carry no current worth keeping, so they go with their vias.
set min_m7 [expr {int([setting PDN_M7_WIDTH] * $dbu / 2)}]
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set slivers {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box dx] < $min_m7} {
        lappend slivers $box
      }
    }
    foreach sliver $slivers {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
        if {[$box xMax] > [$sliver xMin] && [$box xMin] < [$sliver xMax]
            && [$box yMax] > [$sliver yMin] && [$box yMin] < [$sliver yMax]} {
          odb::dbSBox_destroy $box
          incr dropped
        }
      }
      puts [format "pdn: M7 sliver of %s removed, %.3f um wide at x %.3f" [$net getName] \
        [expr {double([$sliver dx]) / $dbu}] [expr {double([$sliver xMin]) / $dbu}]]
      odb::dbSBox_destroy $sliver
    }
  }
}
puts "pdn: $dropped vias on M7 slivers removed"

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# Bumps sit on a regular array centred on the die, VDD and VSS alternating
# along rows and columns. Each bump feeds the M9 straps of its net under its
# pad, at three points along each strap.
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set pitch_x [setting BUMP_PITCH_X]
set pitch_y [setting BUMP_PITCH_Y]
set pad [setting BUMP_PAD]
set columns [expr {int(floor(($die_urx - $pad) / $pitch_x)) + 1}]
set rows    [expr {int(floor(($die_ury - $pad) / $pitch_y)) + 1}]
set first_x [expr {($die_urx - ($columns - 1) * $pitch_x) / 2}]
set first_y [expr {($die_ury - ($rows - 1) * $pitch_y) / 2}]

proc m9_straps {net_name} {
  set centres {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set sources {VDD {} VSS {}}
set bumps {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch_x}]
    set y [expr {$first_y + $row * $pitch_y}]
    dict lappend bumps $net [list $x $y]
    set fed 0
    foreach strap [m9_straps $net] {
      if {abs($strap - $x) > $pad / 2} {
        continue
      }
      foreach dy [list [expr {-$pad / 3.0}] 0 [expr {$pad / 3.0}]] {
        dict lappend sources $net [list $strap [expr {$y + $dy}]]
      }
      incr fed
    }
    if {$fed == 0} {
      error "pdn: the $net bump at $x $y covers no M9 strap of its net"
    }
  }
}

# feed points for the drop analysis and for the sign-off configuration
set toml [open [results_dir]/power_sources.toml w]
puts $toml "# Generated by flow/aladfar_acq/pdn.tcl; do not edit."
puts $toml [format "# bump array %d x %d at %.1f x %.1f um, first bump at %.3f %.3f (VDD), pad %.1f um" \
  $columns $rows $pitch_x $pitch_y $first_x $first_y $pad]
puts $toml "\n\[power\]"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net = \[[join $points {, }]\]"
  set volts [expr {$net eq "VDD" ? [setting POWER_SUPPLY] : 0.0}]
  set loc [open [results_dir]/bumps_$net.loc w]
  foreach point [dict get $sources $net] {
    puts $loc [format "%.3f, %.3f, 1.0, %.3f" {*}$point $volts]
  }
  close $loc
}
close $toml
puts [format "pdn: %d x %d bumps at %.1f x %.1f um, %d VDD and %d VSS, %d and %d feed points" \
  $columns $rows $pitch_x $pitch_y [llength [dict get $bumps VDD]] [llength [dict get $bumps VSS]] \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
