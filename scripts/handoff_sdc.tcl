# ============================================================================
# handoff_sdc.tcl : one mode's SDC written from the layout, or read back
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

read_lef [setting SDC_TECH_LEF]
foreach lef [setting SDC_LEFS] {
  read_lef $lef
}
foreach lib [setting SDC_LIBS] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Write: the mode's constraints on the routed database, resolved
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC's helper
# finds only on the built tree, so the database is read with its SPEF and
# the written file names the reference register of each budget.
if {[setting SDC_ACTION] eq "write"} {
  read_db [setting SDC_DB]
  read_spef [setting SDC_SPEF]
  set ::clock_tree_built 1
  cd [setting SDC_ROOT]
  read_sdc [setting SDC_MODE_FILE]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 [setting SDC_OUT]
  puts "sdc: [setting SDC_MODE_FILE] written to [setting SDC_OUT]"
  exit 0
}

# ----------------------------------------------------------------------------
# Read back on the hand-off netlist
# ----------------------------------------------------------------------------
read_verilog [setting SDC_NETLIST]
link_design [setting SDC_TOP]
puts "sdc read begins"
read_sdc [setting SDC_IN]
puts "sdc read ends"
puts "clocks: [llength [all_clocks]]"
