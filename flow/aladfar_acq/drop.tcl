# ============================================================================
# drop.tcl : static drop of the top's grid at the bumps
# ============================================================================

# The analysis runs on a stage's DEF in OpenROAD, whose solver puts a
# macro's current where the sign-off's does; the router's own solver spread
# it over the partitions' straps and read a fifth of the drop.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "drop: setting $name is not given"
  }
  return [string trim $::env($name)]
}

# The platform gives wire resistance per um of a minimum-width wire. The
# grid's straps are wide, so each layer gets the sheet resistance (per um
# times minimum width) and each via layer its resistance a cut. M8 and M9
# have no figure in the platform and take M7's sheet resistance.
proc set_sheet_resistances {} {
  set tech [ord::get_db_tech]
  set source [open [setting SET_RC_TCL]]
  set rc [read $source]
  close $source
  foreach line [split $rc \n] {
    if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> name per_um]} {
      set layer [$tech findLayer $name]
      set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
      set sheet($name) [expr {$per_um * 1000.0 * $width}]
    } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name per_cut]} {
      set sheet($name) [expr {$per_cut * 1000.0}]
    }
  }
  if {![info exists sheet(M7)] || ![info exists sheet(V8)]} {
    error "drop: no M7 or V8 resistance in [setting SET_RC_TCL]"
  }
  set sheet(M8) $sheet(M7)
  set sheet(M9) $sheet(M7)
  set sheet(V9) $sheet(V8)
  # layers made ideal, to split the drop by layer
  if {[info exists ::env(DROP_IDEAL)]} {
    foreach name $::env(DROP_IDEAL) {
      set sheet($name) 1e-4
    }
  }
  foreach name [lsort [array names sheet]] {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $sheet($name)
    }
  }
  return [array get sheet]
}

# The partitions and SRAMs draw their budgeted power, which the analysis
# puts at each instance's centre as the sign-off does.
proc report_drop {stage} {
  set dir [setting RESULTS_DIR]
  set block [ord::get_db_block]
  set sheets [set_sheet_resistances]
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
  set report [open $dir/${stage}_ir.rpt w]
  puts $report [format "sheet resistances (ohm a square, a cut): %s" $sheets]
  set nets {VDD VSS}
  if {[info exists ::env(DROP_NETS)]} {
    set nets $::env(DROP_NETS)
  }
  foreach net $nets {
    analyze_power_grid -net $net -vsrc $dir/bumps_$net.loc -voltage_file $dir/${stage}_ir_$net.csv
    set worst 0.0
    set where ""
    set pins 0
    set csv [open $dir/${stage}_ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields end]
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > $worst} {
        set worst $drop
        set where [lrange $fields 0 4]
      }
      incr pins
    }
    close $csv
    if {$pins == 0} {
      error "drop: no pin voltages for $net"
    }
    set percent [expr {100.0 * $worst / $supply}]
    puts $report [format "%s: worst drop %.2f mV (%.2f%%) over %d pins at %s, limit %.1f%%" \
      $net [expr {1000 * $worst}] $percent $pins [join $where { }] [setting IR_LIMIT_PCT]]
    puts [format "drop: %s worst %.2f%% at %s" $net $percent [join $where { }]]
  }
  close $report
}

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEF] {
  read_lef $lef
}
read_def [setting DROP_DEF]
report_drop [file rootname [file tail [setting DROP_DEF]]][expr {[info exists ::env(DROP_TAG)] ? "_$::env(DROP_TAG)" : ""}]
