# ============================================================================
# route.tcl : detailed route and routed repair of the port partition
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

set results [results_dir]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CTS_TRUNK_LAYERS]
set_propagated_clock [all_clocks]
repair_policy

# M1 serves only to reach the cells' pins; nothing goes above M5.
proc route_details {} {
  detailed_route -output_drc [results_dir]/5_2_route_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -verbose 1
}

proc timing_met {} {
  foreach corner [report_corners] {
    if {[worst_slack -max {*}[corner_option $corner]] < 0 || [worst_slack -min {*}[corner_option $corner]] < 0} {
      return 0
    }
  }
  return 1
}

route_details
save_stage 5_2_route
extract_parasitics -ext_model_file [setting RCX_RULES] -for_timing
report_stage 5_2_route_first

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Each round repairs on the extracted wires, legalizes, routes the touched
# nets again and extracts anew.
for {set round 1} {$round <= [setting ROUTE_REPAIR_ROUNDS] && ![timing_met]} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN]
  repair_hold
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_details
  save_stage 5_2_route
  extract_parasitics -ext_model_file [setting RCX_RULES] -for_timing
  report_stage 5_2_route_repair$round
}

# ----------------------------------------------------------------------------
# Last setup misses by threshold swap
# ----------------------------------------------------------------------------
# Cells on paths within the target at the slow corner take their SLVT twin,
# which has the same footprint and pins, so no wire moves. Delay cells on
# such paths are swapped one at a time, and only while the endpoint keeps
# its hold floor at the fast corner.
proc slvt_twin {inst} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

proc endpoint_hold {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc threshold_swap {target hold_floor} {
  set logic 0
  set delay 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq "" || [get_property $inst is_sequential] || [string match HB* [get_property $inst ref_name]]} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        replace_cell $inst $twin
        incr logic
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq "" || ![string match HB* [get_property $inst ref_name]]} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      set old [get_lib_cells */[get_property $inst ref_name]]
      replace_cell $inst $twin
      if {[endpoint_hold $endpoint] < $hold_floor} {
        replace_cell $inst $old
        break
      }
      incr delay
      set now [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
      if {[get_property $now slack] >= $target} {
        break
      }
    }
  }
  puts "threshold swap: $logic logic cells and $delay delay cells to SLVT"
}

threshold_swap [setting ROUTE_SWAP_TARGET] [setting ROUTE_SWAP_HOLD_FLOOR]
save_stage 5_2_route
extract_parasitics -ext_model_file [setting RCX_RULES] -for_timing

report_stage 5_2_route
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $results/5_2_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $results/5_2_route_hold.rpt
