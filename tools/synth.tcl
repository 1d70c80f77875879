# ============================================================================
# synth.tcl : gatesyn script for both hardened levels
# ============================================================================

# arguments as name value pairs
array set option {blackbox {} macros {} sdc_dirs {} threads 4 vt {RVT LVT} effort medium hierarchy flat}
array set option $argv
foreach key {level sdc out files} {
  if {![info exists option($key)]} {
    error "synth.tcl: missing argument $key"
  }
}
set level $option(level)
set out   $option(out)
if {$option(hierarchy) ni {flat keep across}} {
  error "synth.tcl: hierarchy is flat, keep or across, not $option(hierarchy)"
}
file mkdir $out
set_thread_count $option(threads)

# slow corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $option(vt) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach lib $option(macros) {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin with the same output, and the
# clock gates and scan flops come only from the source or the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules are for the count of cells by unit only; the layout takes
# the flat netlist.
if {$option(hierarchy) eq "keep"} {
  set_keep_hierarchy -all
} elseif {$option(hierarchy) eq "across"} {
  set_keep_hierarchy -all -across
}

# sources
foreach module $option(blackbox) {
  read_rtl -blackbox $module
}
read_rtl -top $level $option(files)
link_design $level
set sdc_options {}
foreach dir $option(sdc_dirs) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $option(sdc)

# instantiated clock gates and library cells stay as placed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *ASAP7*"]

synthesize -effort $option(effort) -stages $out/stages

# results
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Library cells with their area and kind, the totals of the flat view, and
# the netlist as JSON, from which the cells of each instance are summed.
if {$option(hierarchy) ne "flat"} {
  set registers {}
  foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_property $cell ref_name] 1
  }

  set kinds [open $out/cell_kinds.txt w]
  foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    set kind [expr {[dict exists $registers $name] ? "flop" : "logic"}]
    puts $kinds [format "%-32s %10.5f  %s" $name [get_property $lib_cell area] $kind]
  }
  close $kinds

  set cells 0
  set area 0.0
  set flops 0
  foreach cell [get_cells -hierarchical *] {
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[dict exists $registers [get_property $cell ref_name]]} {
      incr flops
    }
  }
  set totals [open $out/units_total.txt w]
  puts $totals [format "cells %d\narea %.3f\nflops %d" $cells $area $flops]
  close $totals

  write_json $out/units.json
}
