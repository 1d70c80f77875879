# ============================================================================
# final.tcl : fill, supplies, final database and routed timing
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set dir [results_dir]
file delete -force $dir/6_final_timing.rpt $dir/6_final_clocks.rpt

# The north band's fence served placement only; OpenROAD's placement check
# stops on it (a vector range error), so the final database goes without it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "north_band"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] eq "north_band"} {
    odb::dbRegion_destroy $region
  }
}

filler_placement [setting FILL_CELLS]
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# The DEF is written before extraction, which drops the router's patches.
save_stage 6_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
eval [setting TOP_EXTRACT_CMD]
read_constraints
timing_summary "routed" $dir/6_final_timing.rpt
clock_report "routed" $dir/6_final_clocks.rpt
report_checks -path_delay max -scene ss -group_path_count 5 >> $dir/6_final_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $dir/6_final_timing.rpt
