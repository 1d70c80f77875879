# ============================================================================
# views.tcl : hand-off views of the routed top, one corner a session
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  error "setting $name is not given"
}

set dir  [setting RESULTS_DIR]
set role [setting VIEW_ROLE]

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEF] {
  read_lef $lef
}
foreach lib [setting VIEW_LIB_FILES] {
  read_liberty $lib
}
read_db [setting LOAD_DB]

# The constraints are read without driving cells (WRITE_VIEWS), since a
# driving cell on a clock pin would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
source [setting SET_RC_TCL]

set ocv [setting OCV_DERATE]
set_timing_derate -late  -cell_delay [expr {1.0 + $ocv}]
set_timing_derate -late  -net_delay  [expr {1.0 + $ocv}]
set_timing_derate -early -cell_delay [expr {1.0 - $ocv}]
set_timing_derate -early -net_delay  [expr {1.0 - $ocv}]

# The abstract and the netlist come from the slow session alone. The
# abstract keeps each shape, so that the reserved M7 stripes stay open for
# the chip's buses; their blockages leave this session's database first.
# Fill and taps have no timing view and stay out of the netlist.
if {$role eq "slow"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $dir/views/aladfar_acq.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $dir/views/aladfar_acq.v
}

# Parasitics of the extraction step (extract.tcl), which the hand-off SPEF
# is as well.
read_spef [setting VIEW_SPEF]
write_timing_model -library_name aladfar_acq_$role $dir/views/aladfar_acq_$role.lib
puts "views: $role view of aladfar_acq written"
