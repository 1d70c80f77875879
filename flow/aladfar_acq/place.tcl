# ============================================================================
# place.tcl : placement of the top at the slow corner
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] groute_settings.tcl]

set block [ord::get_db_block]
set dir [results_dir]

# Ports that lead straight to a partition pin keep no buffer, since their
# wires are a few microns long and their timing is the partition's.
global_placement -timing_driven -routability_driven \
  -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]

# scan chains by location
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch

estimate_parasitics -placement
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

# ----------------------------------------------------------------------------
# Static drop at the bumps
# ----------------------------------------------------------------------------
# M8 and M9 have no resistance in the platform, and the partitions and SRAMs
# draw their budgeted power at their pins.
set_layer_rc -layer M8 -resistance [setting PDN_M8_RESISTANCE]
set_layer_rc -layer M9 -resistance [setting PDN_M9_RESISTANCE]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [setting FP_PARTITION_MASTER]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[setting POWER_PARTITION_MW] * 1e-3}]
  } elseif {$master eq [setting FP_SRAM_MASTER]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[setting POWER_SRAM_MW] * 1e-3}]
  }
}
set supply [setting POWER_SUPPLY]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $dir/3_place_ir.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $dir/bumps_$net.loc -voltage_file $dir/3_place_ir_$net.csv
  set worst 0.0
  set pins 0
  set csv [open $dir/3_place_ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $csv
  if {$pins == 0} {
    error "place: no pin voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts $report [format "%s: worst drop %.2f mV (%.2f%%) over %d pins, limit %.1f%%" \
    $net [expr {1000 * $worst}] $percent $pins [setting IR_LIMIT_PCT]]
  puts [format "place: %s worst drop %.2f%%" $net $percent]
}
close $report
