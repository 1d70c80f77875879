# ============================================================================
# place.tcl : placement of the top at the slow corner
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] groute_settings.tcl]

set block [ord::get_db_block]
set dir [results_dir]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own; clock ports get the tree's.
set skip [setting PORT_BUFFER_SKIP]
set master [[ord::get_db] findMaster [setting PORT_BUFFER]]
set count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[regexp $skip $name] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell [$master getName] \
    -buffer_name port_buffer_$count -net_name port_net_$count
  incr count
}
puts "place: $count port buffers"

# The band of rows over the partitions holds the north ports' buffers and
# nothing else, so that no register pulls the clock tree up there.
set core [$block getCoreArea]
set band_bottom 0
set north {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [setting FP_PARTITION_MASTER]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    if {[[[lindex [$net getBTerms] 0] getBBox] yMin] >= [$core yMax]} {
      lappend north $inst
    }
  }
}
set region [odb::dbRegion_create $block north_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $band_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_band]
foreach inst $north {
  $group addInst $inst
}
puts "place: [llength $north] north port buffers fenced in the band over the partitions"

# The test mux stays beside the clk_core pin, where the placer would not
# keep it, since it sees ideal clocks.
source [file join [file dirname [info script]] .. common clock.tcl]
set clock_cells [anchor_clock_cells]
global_placement -timing_driven -routability_driven \
  -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]
release_clock_cells $clock_cells

# scan chains by location
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch

estimate_parasitics -placement
eval [setting TOP_REPAIR_SCOPE_CMD]
repair_design
detailed_placement
improve_placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set report [open $dir/3_place_timing.rpt w]
puts $report [format "worst slack %.1f ps, total negative slack %.1f ps, target %.1f ps" \
  $wns $tns [expr {-[setting PLACE_SLACK_TARGET]}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $dir/3_place_timing.rpt
report_tns >> $dir/3_place_timing.rpt
report_design_area
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps, %s the target of -%s ps" \
  $wns $tns [expr {$wns >= -[setting PLACE_SLACK_TARGET] ? "within" : "outside"}] [setting PLACE_SLACK_TARGET]]

save_stage 3_place

