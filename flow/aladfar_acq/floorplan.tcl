# ============================================================================
# floorplan.tcl : die, bands, macros and reserved tracks of the top
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# instances of a master, keyed by the index in their name
proc indexed_instances {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "floorplan: [$inst getName] does not match $pattern"
    }
    dict set found $index $inst
  }
  return $found
}

set partitions [indexed_instances [setting FP_PARTITION_MASTER] [setting FP_PARTITION_NAME]]
set srams      [indexed_instances [setting FP_SRAM_MASTER] [setting FP_SRAM_NAME]]
if {[dict size $partitions] != 8 || [dict size $srams] != 4} {
  error "floorplan: found [dict size $partitions] partitions and [dict size $srams] SRAMs"
}
set partition_master [[dict get $partitions 0] getMaster]
set sram_master      [[dict get $srams 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set sram_width       [um [$sram_master getWidth]]
set sram_height      [um [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
set grid_x [setting FP_GRID_X]
set grid_y [setting FP_GRID_Y]
set site_width [setting SITE_WIDTH]
set margin_x [setting FP_CORE_MARGIN_X]
lassign [setting CORE_MARGIN_ROWS] north_rows south_rows

# west to east: SRAM pair, then a channel before, between and after the
# partitions, and the east pair; each pair's channel is cut down to the site
# grid so that it never grows past the setting
set pair_step [expr {floor(($sram_width + [setting FP_SRAM_CHANNEL]) / $site_width + 1e-6) * $site_width}]
set partition_step [snap_up [expr {$partition_width + [setting FP_PARTITION_CHANNEL]}] $grid_x]
set partition_channel [expr {$partition_step - $partition_width}]

set core_llx $margin_x
set west_sram_x [list $core_llx [expr {$core_llx + $pair_step}]]
set first_partition_x [snap_up [expr {[lindex $west_sram_x 1] + $sram_width + $partition_channel}] $grid_x]
set last_partition_end [expr {$first_partition_x + 7 * $partition_step + $partition_width}]
set east_x [snap_up [expr {$last_partition_end + $partition_channel}] $site_width]
set core_urx [snap_up [expr {$east_x + $pair_step + $sram_width}] $site_width]
set east_sram_x [list [expr {$core_urx - $sram_width}] $east_x]
set die_urx  [expr {$core_urx + $margin_x}]

# channels: west pair, partitions, west and east ends of the row, east pair
set channels [list [expr {$pair_step - $sram_width}] $partition_channel \
  [expr {$first_partition_x - [lindex $west_sram_x 1] - $sram_width}] \
  [expr {$east_x - $last_partition_end}] \
  [expr {[lindex $east_sram_x 0] - $east_x - $sram_width}]]
foreach channel $channels {
  if {$channel > [setting FP_CHANNEL_MAX] + 1e-6} {
    error "floorplan: a channel of $channel um is wider than [setting FP_CHANNEL_MAX] um"
  }
}

# south to north: spine, partitions, a band of rows for the north port
# buffers, pin gap; the spine's top lies on the row and M4 grids for the
# SRAM pins
set core_lly [expr {$south_rows * $grid_y}]
set spine_top [snap_up [expr {$core_lly + [setting FP_SPINE_HEIGHT]}] 2.16]
set core_ury [expr {$spine_top + [snap_up $partition_height $grid_y] + [setting FP_NORTH_BAND_ROWS] * $grid_y}]
set die_ury  [expr {$core_ury + $north_rows * $grid_y}]

puts [format "floorplan: partition %.3f x %.3f, SRAM %.3f x %.3f" \
  $partition_width $partition_height $sram_width $sram_height]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um high, channels %s um" \
  $die_urx $die_ury [expr {$spine_top - $core_lly}] [lmap c $channels {format %.3f $c}]]

initialize_floorplan -site [setting PLACE_SITE] \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [setting MAKE_TRACKS]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-16s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

dict for {index inst} $partitions {
  place_block $inst [expr {$first_partition_x + $index * $partition_step}] $spine_top R0
}

# Each pair faces its pins into the shared channel. The setting lists the
# outer SRAM first, and the positions run from the die edge inwards.
set sram_channels {}
foreach side {WEST EAST} positions [list $west_sram_x $east_sram_x] {
  foreach entry [setting FP_SRAM_$side] x $positions {
    lassign [split $entry :] index orient
    place_block [dict get $srams $index] $x $spine_top $orient
  }
  set west [expr {min([lindex $positions 0], [lindex $positions 1]) + $sram_width}]
  lappend sram_channels [list $west [expr {max([lindex $positions 0], [lindex $positions 1])}]]
}

# ----------------------------------------------------------------------------
# Rows: the spine and the north band everywhere, between them only the
# SRAM channels
# ----------------------------------------------------------------------------
# The partition channels and the strips beside the SRAMs stay free of
# cells, so rows there are removed.
set band_bottom [expr {$spine_top + [snap_up $partition_height $grid_y]}]
set site [[lindex [$block getRows] 0] getSite]
set row_orient {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_orient $y [$row getOrient]
  if {[um $y] >= $spine_top - 1e-6 && [um $y] < $band_bottom - 1e-6} {
    odb::dbRow_destroy $row
  }
}

set halo [setting FP_SRAM_HALO]
set rows_above [expr {int(round(($sram_height + 0.5 * $halo) / $grid_y))}]
set channel_number 0
foreach channel $sram_channels {
  lassign $channel west east
  set x [expr {[snap_up [expr {$west + $halo}] $site_width]}]
  set sites [expr {int(floor(($east - $halo - $x) / $site_width + 1e-6))}]
  for {set i 0} {$i < $rows_above} {incr i} {
    set y [dbu [expr {$spine_top + $i * $grid_y}]]
    odb::dbRow_create $block ram_channel${channel_number}_$i $site [dbu $x] $y \
      [dict get $row_orient $y] HORIZONTAL $sites [$site getWidth]
  }
  incr channel_number
}

# taps and end caps; rows within the halo of a block are cut
tapcell -distance [setting TAP_DISTANCE] \
  -halo_width_x [setting FP_PARTITION_HALO] -halo_width_y [setting FP_PARTITION_HALO] \
  -tapcell_master [setting TAP_CELL_NAME] \
  -endcap_master [setting TAP_CELL_NAME]

# The SRAM buses turn out of each channel along the top of the spine, so the
# spine under each end band keeps a strip free of cells for their wires. The
# blockage is soft because taps and end caps already stand there.
set strip [setting FP_SRAM_MOUTH_STRIP]
if {$strip > 0} {
  foreach x0 [list $core_llx $east_x] x1 [list [expr {$core_llx + $pair_step + $sram_width}] $core_urx] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu [expr {$spine_top - $strip}]] [dbu $x1] [dbu $spine_top]]
    $blockage setSoft
    puts [format "floorplan: cell-free strip %.1f to %.1f, %.1f um under the SRAMs" $x0 $x1 $strip]
  }
}

# ----------------------------------------------------------------------------
# SRAM ports: fenced into their pair's channel
# ----------------------------------------------------------------------------
set ram_port_pattern [setting FP_RAM_PORT_NAME]
foreach side {WEST EAST} channel $sram_channels {
  lassign $channel west east
  set pair [lmap entry [setting FP_SRAM_$side] {lindex [split $entry :] 0}]
  set region [odb::dbRegion_create $block ram_channel_[string tolower $side]]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu [expr {$west + $halo}]] [dbu $spine_top] \
    [dbu [expr {$east - $halo}]] [dbu [expr {$spine_top + $rows_above * $grid_y}]]
  set group [odb::dbGroup_create $region ram_ports_[string tolower $side]]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $ram_port_pattern [$inst getName] -> index] && $index in $pair} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell of $ram_port_pattern for SRAMs $pair"
  }

  # The port registers drive the macro through an inverter each (the flops
  # have QN only). Outside the fence these would sit under the mouth and
  # take every write bus through it twice, so they join the group. Only a
  # net from one cell to one macro pin counts, which leaves the clock out.
  set drivers 0
  foreach index $pair {
    foreach iterm [[dict get $srams $index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach source [$net getITerms] {
        set inst [$source getInst]
        if {[$source isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr drivers
        }
      }
    }
  }
  puts "floorplan: $members SRAM port cells and $drivers macro input drivers fenced in the $side channel"
}

# ----------------------------------------------------------------------------
# Spine units: engine and queues at the centre, parser and status at the west
# ----------------------------------------------------------------------------
# These regions only draw the named registers in; other cells may share them.
proc guide_units {name x0 x1 patterns} {
  global block spine_top core_lly
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $core_lly] [dbu $x1] [dbu $spine_top]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern [split $patterns] {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: no cell of $patterns for $name"
  }
  puts [format "floorplan: %d cells guided to %s, x %.1f to %.1f" $members $name $x0 $x1]
}

set guides [setting FP_SPINE_GUIDES none]
if {"centre" in $guides} {
  set middle [expr {$die_urx / 2}]
  set half [expr {[setting FP_SPINE_CENTRE_WIDTH] / 2.0}]
  guide_units spine_centre [expr {$middle - $half}] [expr {$middle + $half}] [setting FP_SPINE_CENTRE_UNITS]
}
if {"west" in $guides} {
  guide_units spine_west $core_llx [expr {$core_llx + [setting FP_SPINE_WEST_WIDTH]}] [setting FP_SPINE_WEST_UNITS]
}

# ----------------------------------------------------------------------------
# M7 tracks kept for the chip's buses
# ----------------------------------------------------------------------------
# A third of the M7 tracks goes in evenly spaced stripes of whole tracks,
# counted over the die, where the outer stripes are cut by its edges. The
# SRAM buses leave each channel downwards, and its 12 um mouth has barely
# enough vertical tracks, so the pitch (in whole M7 tracks, near the nominal
# one) and the phase are chosen to leave both mouths between two stripes.
set m7 [$tech findLayer M7]
set track [expr {double([$m7 getPitchX]) / $dbu}]
set nominal [setting FP_M7_STRIPE_PITCH]

proc m7_kept {pitch phase width} {
  set kept 0.0
  for {set x [expr {$phase - $pitch}]} {$x < $::die_urx} {set x [expr {$x + $pitch}]} {
    set kept [expr {$kept + max(0.0, min($x + $width, $::die_urx) - max($x, 0.0))}]
  }
  return [expr {$kept / $::die_urx}]
}

set best {}
for {set n [expr {int(0.9 * $nominal / $track)}]} {$n <= int(1.1 * $nominal / $track)} {incr n} {
  set pitch [expr {$n * $track}]
  foreach extra {0 1} {
    set width [expr {(ceil($n / 3.0) + $extra) * $track}]
    set run {}
    for {set phase 0.0} {$phase < $pitch} {set phase [expr {$phase + $track / 4}]} {
      set clear 1
      foreach channel $sram_channels {
        lassign $channel west east
        set gap_start [expr {fmod($west - $phase + 100 * $pitch, $pitch)}]
        if {$gap_start < $width || $gap_start + ($east - $west) > $pitch} {
          set clear 0
          break
        }
      }
      if {$clear && [m7_kept $pitch $phase $width] >= 1.0 / 3.0} {
        lappend run $phase
      }
    }
    if {[llength $run] > 0} {
      set phase [lindex $run [expr {[llength $run] / 2}]]
      set cost [expr {abs($pitch - $nominal) + $extra * $track}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $pitch $phase $width]
      }
      break
    }
  }
}
if {$best eq ""} {
  error "floorplan: no M7 stripe pitch near $nominal um keeps a third of the tracks and leaves both SRAM channel mouths free"
}
lassign $best -> stripe_pitch phase stripe_width

set stripes 0
set kept 0.0
for {set x [expr {$phase - $stripe_pitch}]} {$x < $die_urx} {set x [expr {$x + $stripe_pitch}]} {
  set x0 [expr {max($x, 0.0)}]
  set x1 [expr {min($x + $stripe_width, $die_urx)}]
  if {$x1 <= $x0} {
    continue
  }
  odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu $x1] [dbu $die_ury]
  set kept [expr {$kept + $x1 - $x0}]
  incr stripes
}
puts [format "floorplan: %d M7 stripes of %.3f um every %.3f um from x = %.3f keep %.1f%% of the M7 tracks" \
  $stripes $stripe_width $stripe_pitch $phase [expr {100.0 * $kept / $die_urx}]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The flow's scan_replace crashes on asap7, so the swap is done on the
# database; chains are stitched by location after global placement.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap

save_stage 2_1_floorplan
