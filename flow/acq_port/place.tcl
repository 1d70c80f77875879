# ============================================================================
# place.tcl : timing-driven placement of the port partition
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]

set results [results_dir]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# Synthesis chose the threshold flavours within the SLVT share; repairs keep
# each cell's flavour and add no SLVT cells.
if {[setting PLACE_KEEP_VT]} {
  set_opt_config -keep_sizing_vt 1
  set_dont_use [concat [setting DONT_USE_CELLS] *_ASAP7_75t_SL]
}

set_opt_config -area_per_period [setting PLACE_AREA_PER_PERIOD]

# global placement, clock muxes held at their pins
set clock_cells [anchor_clock_cells]
global_placement -timing_driven -density [setting PLACE_DENSITY] \
  -random_seed [setting PLACE_SEED]
release_clock_cells $clock_cells
save_stage 3_1_global

# Scan chains by location. The flops that the tree clocks early end the
# chains: those behind the early clock gates, then the early registers.
set block [ord::get_db_block]
set gated {}
foreach name [setting CTS_EARLY_GATES] {
  foreach iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend gated [$iterm getInst]
    }
  }
}
set early {}
foreach inst [$block getInsts] {
  if {[regexp [setting CTS_EARLY_REGISTERS] [$inst getName]]} {
    lappend early $inst
  }
}
scan_stitch [list $gated $early]

# repair and legalisation
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [setting PLACE_SETUP_MARGIN]
detailed_placement
check_placement -verbose
save_stage 3_2_place

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/3_place_wns.rpt
report_tns -digits 1 > $results/3_place_tns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $results/3_place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $results/3_place_failing.tsv
report_design_area > $results/3_place_area.rpt
report_vt_share $results/3_place_vt.rpt
