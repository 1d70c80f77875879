# ============================================================================
# extract.tcl : parasitics of the routed top for its hand-off views
# ============================================================================

# The hand-off SPEF and the Liberty views are written from this extraction,
# which runs in OpenROAD on the final DEF, as the sign-off's does. The
# router's own extraction, with the same rules and via resistances, gave
# the T17 top 6.9% more wire capacitance (123.1 against 115.1 pF), and the
# Liberty views written from it missed the layout's arcs by up to 28 ps
# (run H1).
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "extract: setting $name is not given"
  }
  return [string trim $::env($name)]
}

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEF] {
  read_lef $lef
}
read_def [setting EXTRACT_DEF]

# Via resistance a cut: the platform's figures (in kohm) in ohm. The
# platform gives none for V9, which takes V8's; V0 keeps the technology
# LEF's (none).
proc set_via_resistances {} {
  set tech [ord::get_db_tech]
  set source [open [setting SET_RC_TCL]]
  set rc [read $source]
  close $source
  foreach line [split $rc \n] {
    if {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name per_cut]} {
      set ohms($name) [expr {$per_cut * 1000.0}]
    }
  }
  foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![info exists ohms($name)]} {
      error "extract: no resistance for $name in [setting SET_RC_TCL]"
    }
  }
  set ohms(V9) $ohms(V8)
  foreach name [lsort [array names ohms]] {
    [$tech findLayer $name] setResistance $ohms($name)
    puts [format "extract: %s %.1f ohm a cut" $name $ohms($name)]
  }
}
set_via_resistances

# The platform has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [setting EXTRACT_SPEF]
puts "extract: [setting EXTRACT_SPEF] written"
