# ============================================================================
# flat_timing.tcl : flat timing of the top with its eight partitions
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

proc need_file {path} {
  if {![file readable $path]} {
    error "flat timing: $path is missing"
  }
  return $path
}

# port clock rate timed in each mode; scan_shift times neither rate
set mode_rates {high_rate h low_rate l scan_shift {}}

# ----------------------------------------------------------------------------
# Netlist and parasitics of one level
# ----------------------------------------------------------------------------
proc prepare {} {
  read_db [need_file [setting FLAT_DB]]

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  file mkdir [file dirname [setting FLAT_NETLIST_OUT]]
  write_verilog -remove_cells [lsort -unique $physical] [setting FLAT_NETLIST_OUT]

  if {[setting FLAT_SPEF_OUT none] ne "none"} {
    extract_parasitics -ext_model_file [need_file [setting FLAT_RCX_RULES]]
    write_spef [setting FLAT_SPEF_OUT]
  }
}

# ----------------------------------------------------------------------------
# Report helpers
# ----------------------------------------------------------------------------
proc out {line} {
  puts $::report $line
  puts $line
}

proc result {args} {
  lappend ::results [concat result $args]
}

proc verdict {ok} {
  if {$ok} {
    return pass
  }
  return fail
}

proc judged {check} {
  return [expr {$check in [setting FLAT_CHECKS "annotation setup hold clk_core port_clocks"]}]
}

proc fail_check {check} {
  if {[judged $check]} {
    lappend ::failed $check
  }
}

# Early and late arrival of the clock's rising edge at a clock pin, in ps
# from the edge at the clock's source pin; empty where it does not arrive.
proc clock_arrival {clock pin} {
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "flat timing: unparsed arrival at [get_full_name $pin]: $text"
  }
  set rise [lindex [[get_clocks $clock] waveform] 0]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# {insertion skew count}: insertion is the latest late arrival, skew the
# spread of late arrivals over the pins
proc spread {arrivals} {
  set late [lmap arrival $arrivals {lindex $arrival 1}]
  set insertion [tcl::mathfunc::max {*}$late]
  return [list $insertion [expr {$insertion - [tcl::mathfunc::min {*}$late]}] [llength $late]]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# rows {slack startpoint endpoint} of a summary report, worst first
proc worst_paths {delay count args} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count $count \
    -sort_by_slack -format summary -digits 2 {*}$args]
  set rows {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Startpoint*" $line] || [regexp {^-+$} $line] || $line eq "No paths found."} {
      continue
    }
    if {![regexp {^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[0-9.]+|INF)$} $line -> start start_kind end end_kind slack]} {
      error "flat timing: unparsed path line: $line"
    }
    lappend rows [list $slack $start $end]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# ----------------------------------------------------------------------------
# Flat timing of one mode at one corner
# ----------------------------------------------------------------------------
# North and south budgets against the clock edge at the top's pin. The
# front end sends each port clock with its data, so the partition's budgets
# count from its pin. The top's modes place them at the mean register
# arrival, which at the top alone is that of the partition pins; flat, the
# mean lies inside the partitions, so these budgets are stated again from
# the pin. The west edge and shift stay as the modes give them.
proc budgets_at_pin {rate} {
  if {$rate eq ""} {
    return
  }
  foreach n {0 1 2 3 4 5 6 7} {
    set clock p${n}_clk_rx_$rate
    set period [get_property [get_clocks $clock] period]
    budget_pair input $clock 0.45 $period [get_ports "p${n}_rx_sym[*] p${n}_rx_valid p${n}_rx_sob p${n}_rx_sob_lane[*]"]
    budget_pair output $clock 0.50 $period [get_ports "p${n}_seed[*] p${n}_seed_valid"]
  }
}

proc budget_pair {direction clock share period ports} {
  if {[llength $ports] == 0} {
    error "budgets: no $direction ports for $clock"
  }
  set_${direction}_delay -clock $clock -max [expr {$share * $period}] $ports
  set_${direction}_delay -clock $clock -min 0.0 $ports
}

proc time_mode {} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set ports [setting FLAT_INSTANCES]
  set skipped [setting FLAT_SKIP_SPEF none]
  set ::results {}
  set ::failed {}
  if {![dict exists $::mode_rates $mode]} {
    error "flat timing: unknown mode $mode"
  }
  set rate [dict get $::mode_rates $mode]

  file mkdir [file dirname [setting FLAT_REPORT]]
  set ::report [open [setting FLAT_REPORT] w]
  out "flat timing of [setting FLAT_TOP] with [llength $ports] partitions, mode $mode, corner $corner"
  out "source [setting FLAT_SOURCE], checks judged: [setting FLAT_CHECKS {annotation setup hold clk_core port_clocks}]"

  # views and netlists
  read_lef [need_file [setting FLAT_TECH_LEF]]
  foreach lef [setting FLAT_LEFS] {
    read_lef [need_file $lef]
  }
  foreach lib [setting FLAT_LIBS] {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file [setting FLAT_PORT_NETLIST]]
  read_verilog [need_file [setting FLAT_TOP_NETLIST]]
  link_design -hier [setting FLAT_TOP]

  # parasitics, each partition copy under its instance path
  foreach port $ports {
    if {$port in $skipped} {
      out "parasitics of $port left out"
      continue
    }
    read_spef -path $port [need_file [setting FLAT_PORT_SPEF]]
  }
  read_spef [need_file [setting FLAT_TOP_SPEF]]
  out "partition SPEF [setting FLAT_PORT_SPEF]"
  out "top SPEF       [setting FLAT_TOP_SPEF]"

  # Unannotated drivers. A full adder's unused carry or sum output drives
  # a net with no load and no wire, which the extraction leaves out: such
  # drivers are counted apart and do not fail.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded {}
  set dangling 0
  set listed 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      incr listed
      continue
    }
    # a top input port counts as loaded
    if {[llength [get_ports -quiet $line]] == 1} {
      lappend loaded $line
      continue
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] != 1} {
      error "flat timing: unparsed annotation line: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    set others 0
    if {$net ne ""} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$others > 0} {
      lappend loaded [get_full_name $net]
    } else {
      incr dangling
    }
  }
  if {$listed != 2} {
    error "flat timing: parasitic annotation report not understood"
  }
  set ok [expr {[llength $loaded] == 0}]
  out ""
  out "== Parasitic annotation"
  out [format "nets with loads and no parasitics %d (limit 0), drivers without a load %d" [llength $loaded] $dangling]
  foreach net [lrange $loaded 0 19] {
    out "  unannotated $net"
  }
  result unannotated [llength $loaded] $dangling [verdict $ok]
  if {!$ok} {
    fail_check annotation
  }

  # Constraints. The mode's SDC is read from the project root with the
  # tree built, so budgets count from the registers' mean arrival.
  cd [setting FLAT_ROOT]
  set ::clock_tree_built [setting FLAT_TREE_BUILT 1]
  read_sdc [need_file constraints/[setting FLAT_TOP]/$mode.sdc]
  set_propagated_clock [all_clocks]

  if {[setting FLAT_BUDGETS_AT_PIN 1]} {
    budgets_at_pin $rate
  }

  set ocv [setting FLAT_OCV_DERATE]
  set_timing_derate -late  -cell_delay [expr {1.0 + $ocv}]
  set_timing_derate -late  -net_delay  [expr {1.0 + $ocv}]
  set_timing_derate -early -cell_delay [expr {1.0 - $ocv}]
  set_timing_derate -early -net_delay  [expr {1.0 - $ocv}]

  # The top's modes leave the partitions' inner crossings to the
  # partition's own modes, which bound the core-port crossings to one core
  # period without a hold check. Flat, they are restated on the top's
  # clocks, since these clocks meet only inside the partitions.
  if {$rate ne ""} {
    set port_clocks [get_clocks "p*_clk_rx_$rate"]
    set bound [setting FLAT_CROSSING_BOUND]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to $port_clocks
    set_false_path -hold -from [get_clocks clk_core] -to $port_clocks
    set_max_delay $bound -ignore_clock_latency -from $port_clocks -to [get_clocks clk_core]
    set_false_path -hold -from $port_clocks -to [get_clocks clk_core]
  }

  # setup and hold
  set count [setting FLAT_PATH_COUNT 10]
  out ""
  out "== Slack (ps)"
  foreach {check delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set ok [expr {$wns >= 0.0}]
    out [format "%-5s WNS %9.2f  TNS %12.2f  %s" $check $wns $tns [verdict $ok]]
    result $check [format %.2f $wns] [format %.2f $tns] [verdict $ok]
    if {!$ok} {
      fail_check $check
    }
  }
  foreach {check delay} {setup max hold min} {
    out ""
    out "== Worst $count $check paths"
    out [format "%9s  %-60s %s" slack startpoint endpoint]
    set rank 0
    foreach row [worst_paths $delay $count] {
      lassign $row slack start end
      incr rank
      out [format "%9s  %-60s %s" $slack $start $end]
      result path $check $rank $slack $start $end
    }
  }

  # Paths between registers alone, so that misses inside the levels stand
  # apart from the port budgets; reported, not judged.
  set registers [all_registers]
  foreach {check delay} {setup max hold min} {
    out ""
    out "== Worst $count $check paths between registers"
    out [format "%9s  %-60s %s" slack startpoint endpoint]
    set rows [worst_paths $delay $count -from $registers -to $registers]
    foreach row $rows {
      lassign $row slack start end
      out [format "%9s  %-60s %s" $slack $start $end]
    }
    result internal $check [expr {[llength $rows] ? [lindex $rows 0 0] : "none"}]
  }

  # clk_core across the hierarchy
  set limit_insertion [setting FLAT_INSERTION_LIMIT]
  set limit_core_skew [setting FLAT_CORE_SKEW_LIMIT]
  set limit_port_skew [setting FLAT_PORT_SKEW_LIMIT]
  out ""
  out "== clk_core from the top pin (ps), late arrivals"
  if {$rate eq ""} {
    out "not measured: clk_core reaches no register in $mode"
    result clk_core none
  } else {
    set groups [dict create top {} sram {}]
    foreach port $ports {
      dict set groups $port {}
    }
    foreach pin [register_pins clk_core] {
      set name [get_full_name $pin]
      set group top
      foreach port $ports {
        if {[string match "$port/*" $name]} {
          set group $port
        }
      }
      dict lappend groups $group $pin
    }
    foreach cell [get_cells -hier -filter "ref_name == [setting FLAT_SRAM_MASTER]"] {
      dict lappend groups sram [get_pins [get_full_name $cell]/[setting FLAT_SRAM_CLOCK_PIN]]
    }
    set all {}
    set missed 0
    dict for {group pins} $groups {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival clk_core $pin]
        if {$arrival eq ""} {
          incr missed
          continue
        }
        lappend arrivals $arrival
      }
      if {[llength $arrivals] == 0} {
        out [format "%-8s no pin reached" $group]
        incr missed
        continue
      }
      lassign [spread $arrivals] insertion skew number
      out [format "%-8s %6d pins  latest %7.1f  spread %6.1f" $group $number $insertion $skew]
      lappend all {*}$arrivals
    }
    lassign [spread $all] insertion skew number
    set ok [expr {$missed == 0 && $insertion <= $limit_insertion && $skew <= $limit_core_skew}]
    out [format "all      %6d pins  insertion %7.1f (limit %s)  skew %6.1f (limit %s)  unreached %d  %s" \
      $number $insertion $limit_insertion $skew $limit_core_skew $missed [verdict $ok]]
    result clk_core [format %.1f $insertion] [format %.1f $skew] $number $missed [verdict $ok]
    if {!$ok} {
      fail_check clk_core
    }
  }

  # port clocks, each from its own top pin
  out ""
  out "== Port clocks from the top pins (ps), late arrivals"
  if {$rate eq ""} {
    out "not measured: no rate clock reaches a register in $mode"
    result port none
  } else {
    # The rate mux's select registers run on the rate clock ahead of the
    # mux, a domain of their own, while the port domain is the mux output.
    # Each is held to the port skew limit, and the spread across both is
    # given for information.
    set early [setting FLAT_EARLY_REGISTERS]
    foreach port $ports {
      if {![regexp {([0-9]+)$} $port -> n]} {
        error "flat timing: no port number in $port"
      }
      set clock p${n}_clk_rx_$rate
      set arrivals {}
      set later {}
      set select {}
      set named {}
      set missed 0
      foreach pin [register_pins $clock] {
        set name [get_full_name $pin]
        if {![string match "$port/*" $name]} {
          continue
        }
        set arrival [clock_arrival $clock $pin]
        if {$arrival eq ""} {
          incr missed
          continue
        }
        lappend arrivals $arrival
        lappend named [list [lindex $arrival 1] $name]
        if {[regexp $early [string range $name [string length $port/] end]]} {
          lappend select $arrival
        } else {
          lappend later $arrival
        }
      }
      if {[llength $arrivals] == 0} {
        out "$clock reaches no register of $port"
        result port $n $rate none fail
        fail_check port_clocks
        continue
      }
      lassign [spread $arrivals] insertion across number
      if {[llength $later] == 0 || [llength $select] == 0} {
        out "$clock: no registers behind the mux or no select registers in $port"
        result port $n $rate none fail
        fail_check port_clocks
        continue
      }
      set skew [lindex [spread $later] 1]
      set select_skew [lindex [spread $select] 1]
      set ok [expr {$missed == 0 && $insertion <= $limit_insertion && $skew <= $limit_port_skew
                    && $select_skew <= $limit_port_skew}]
      out [format "%-13s %6d pins  insertion %7.1f (limit %s)  skew %6.1f behind the mux, %.1f of %d select registers (limit %s)  %s, %.1f across both" \
        $clock $number $insertion $limit_insertion $skew $select_skew [llength $select] $limit_port_skew [verdict $ok] $across]
      foreach row [lrange [lsort -real -index 0 $named] 0 2] {
        out [format "  early %7.1f  %s" {*}$row]
      }
      result port $n $rate [format %.1f $insertion] [format %.1f $skew] $number [format %.1f $select_skew] [verdict $ok]
      if {!$ok} {
        fail_check port_clocks
      }
    }
  }

  # worst path of each group in full
  foreach delay {max min} {
    out ""
    out "== Worst path of each group, $delay"
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 \
      -fields {slew cap fanout} -digits 2]
    out $text
  }

  out ""
  out "== Results"
  foreach line $::results {
    out $line
  }
  out "result failed [list $::failed]"
  out "result status complete"
  close $::report
  if {[llength $::failed] > 0} {
    puts "flat timing $mode $corner: failed [join $::failed {, }]"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Reports read back: results by mode and corner
# ----------------------------------------------------------------------------
proc read_results {file} {
  set found [dict create]
  if {![file readable $file]} {
    return $found
  }
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {![string match "result *" $line]} {
      continue
    }
    set key [lindex $line 1]
    switch -- $key {
      path - port - internal {
        dict lappend found $key [lrange $line 2 end]
      }
      default {
        dict set found $key [lrange $line 2 end]
      }
    }
  }
  close $in
  return $found
}

proc report_file {mode corner} {
  return [file join [setting FLAT_DIR] ${mode}_${corner}.rpt]
}

# Whether one key passes on every report it covers, with the reason when
# it does not.
proc judge_key {key} {
  set problems {}
  foreach mode [setting FLAT_MODES] {
    foreach corner [setting FLAT_CORNERS] {
      set file [report_file $mode $corner]
      set found [read_results $file]
      set rate [dict get $::mode_rates $mode]
      if {![dict exists $found status] || [dict get $found status] ne "complete"} {
        lappend problems "$mode $corner: report $file missing or incomplete"
        continue
      }
      switch -- $key {
        setup - hold {
          foreach item [list unannotated $key] {
            if {![dict exists $found $item]} {
              lappend problems "$mode $corner: no $item result"
            } elseif {[lindex [dict get $found $item] end] ne "pass"} {
              lappend problems "$mode $corner: $item [dict get $found $item]"
            }
          }
        }
        clk_core {
          if {$rate eq ""} {
            continue
          }
          if {![dict exists $found clk_core] || [lindex [dict get $found clk_core] end] ne "pass"} {
            lappend problems "$mode $corner: clk_core [expr {[dict exists $found clk_core] ? [dict get $found clk_core] : {missing}}]"
          }
        }
        port_clocks {
          if {$rate eq ""} {
            continue
          }
          set rows [expr {[dict exists $found port] ? [dict get $found port] : {}}]
          if {[llength $rows] != [llength [setting FLAT_INSTANCES]]} {
            lappend problems "$mode $corner: [llength $rows] port rows"
          }
          foreach row $rows {
            if {[lindex $row end] ne "pass"} {
              lappend problems "$mode $corner: port $row"
            }
          }
        }
        default {
          error "flat timing: unknown key $key"
        }
      }
    }
  }
  return $problems
}

proc judge {} {
  set key [setting FLAT_KEY]
  set problems [judge_key $key]
  foreach problem $problems {
    puts "flat timing $key: $problem"
  }
  if {[llength $problems] > 0} {
    exit 1
  }
  puts "flat timing $key: every mode and corner passes"
}

proc internal_slack {found check} {
  if {![dict exists $found internal]} {
    return ""
  }
  foreach row [dict get $found internal] {
    if {[lindex $row 0] eq $check} {
      return [lindex $row 1]
    }
  }
  return ""
}

proc cell {value} {
  return [expr {$value eq "" ? "--" : $value}]
}

proc summary {} {
  set out [open [file join [setting FLAT_DIR] summary.rst] w]
  puts $out ".. Generated by scripts/flat_timing.tcl (make flat-timing); do not edit."
  puts $out ""
  puts $out "==================================="
  puts $out "Aladfar-ACQ flat timing"
  puts $out "==================================="
  puts $out ""
  puts $out "1 Slack and clocks"
  puts $out "=================="
  puts $out ""
  puts $out "The top netlist was linked with the partition netlist under each of the"
  puts $out "[llength [setting FLAT_INSTANCES]] partition instances, each copy annotated with the partition's SPEF"
  puts $out "under its instance path (source: [setting FLAT_SOURCE]). The following table gives"
  puts $out "the results by mode and corner, in ps. Insertion and skew count late"
  puts $out "arrivals from the top pin, across all levels for clk_core (limits"
  puts $out "[setting FLAT_INSERTION_LIMIT] and [setting FLAT_CORE_SKEW_LIMIT]) and as the worst port for the port clocks"
  puts $out "(limits [setting FLAT_INSERTION_LIMIT] and [setting FLAT_PORT_SKEW_LIMIT])."
  puts $out ""
  set rule "=========== ====== ========= =========== ========= =========== ====== ========= ======== ========= ======== ======"
  puts $out $rule
  puts $out [format "%-11s %-6s %-9s %-11s %-9s %-11s %-6s %-9s %-8s %-9s %-8s %-6s" \
    Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Unann. "Core ins." "Core sk." "Port ins." "Port sk." Result]
  puts $out $rule
  foreach mode [setting FLAT_MODES] {
    foreach corner [setting FLAT_CORNERS] {
      set found [read_results [report_file $mode $corner]]
      if {![dict exists $found status]} {
        puts $out [format "%-11s %-6s %s" $mode $corner "report missing or incomplete"]
        continue
      }
      lassign [expr {[dict exists $found setup] ? [dict get $found setup] : {}}] setup_wns setup_tns
      lassign [expr {[dict exists $found hold] ? [dict get $found hold] : {}}] hold_wns hold_tns
      set unannotated [lindex [expr {[dict exists $found unannotated] ? [dict get $found unannotated] : {}}] 0]
      set core_insertion ""
      set core_skew ""
      if {[dict exists $found clk_core] && [dict get $found clk_core] ne "none"} {
        lassign [dict get $found clk_core] core_insertion core_skew
      }
      set port_insertion ""
      set port_skew ""
      if {[dict exists $found port]} {
        foreach row [dict get $found port] {
          if {[llength $row] == 7} {
            set port_insertion [expr {$port_insertion eq "" ? [lindex $row 2] : max($port_insertion, [lindex $row 2])}]
            set port_skew [expr {$port_skew eq "" ? [lindex $row 3] : max($port_skew, [lindex $row 3])}]
          }
        }
      }
      set failed [expr {[dict exists $found failed] ? [lindex [dict get $found failed] 0] : "?"}]
      puts $out [format "%-11s %-6s %-9s %-11s %-9s %-11s %-6s %-9s %-8s %-9s %-8s %-6s" \
        $mode $corner [cell $setup_wns] [cell $setup_tns] [cell $hold_wns] [cell $hold_tns] [cell $unannotated] \
        [cell $core_insertion] [cell $core_skew] [cell $port_insertion] [cell $port_skew] \
        [expr {$failed eq "" ? "pass" : "fail"}]]
    }
  }
  puts $out $rule
  puts $out ""

  puts $out "Paths between registers alone leave out the port budgets. Their worst"
  puts $out "slack is given in the following table, in ps, for information."
  puts $out ""
  set rule "=========== ====== ========= ========="
  puts $out $rule
  puts $out [format "%-11s %-6s %-9s %-9s" Mode Corner Setup Hold]
  puts $out $rule
  foreach mode [setting FLAT_MODES] {
    foreach corner [setting FLAT_CORNERS] {
      set found [read_results [report_file $mode $corner]]
      puts $out [format "%-11s %-6s %-9s %-9s" $mode $corner \
        [cell [internal_slack $found setup]] [cell [internal_slack $found hold]]]
    }
  }
  puts $out $rule
  puts $out ""

  puts $out "2 Port clocks"
  puts $out "============="
  puts $out ""
  puts $out "Each port's rate clock is measured from its own top pin at the registers"
  puts $out "of its partition, in the functional modes. The following table gives"
  puts $out "insertion and skew in ps. The port domain is the rate mux's output, and"
  puts $out "the mux's select registers, which run on the rate clock ahead of it, are"
  puts $out "judged as a domain of their own."
  puts $out ""
  set rule "=========== ====== ==== ==== ========= ======== ========== ====== ======"
  puts $out $rule
  puts $out [format "%-11s %-6s %-4s %-4s %-9s %-8s %-10s %-6s %-6s" Mode Corner Port Rate Insertion Skew "Select" Pins Result]
  puts $out $rule
  foreach mode [setting FLAT_MODES] {
    foreach corner [setting FLAT_CORNERS] {
      set found [read_results [report_file $mode $corner]]
      if {![dict exists $found port]} {
        continue
      }
      foreach row [dict get $found port] {
        if {[llength $row] == 7} {
          lassign $row n rate insertion skew pins rest result
          puts $out [format "%-11s %-6s %-4s %-4s %-9s %-8s %-10s %-6s %-6s" $mode $corner $n $rate $insertion $skew $rest $pins $result]
        } elseif {[llength $row] == 4} {
          lassign $row n rate
          puts $out [format "%-11s %-6s %-4s %-4s %-9s %-8s %-10s %-6s %-6s" $mode $corner $n $rate -- -- -- 0 fail]
        }
      }
    }
  }
  puts $out $rule
  puts $out ""

  puts $out "3 Worst paths"
  puts $out "============="
  puts $out ""
  puts $out "The ten worst setup and hold paths of each mode and corner follow, with"
  puts $out "slack in ps."
  foreach mode [setting FLAT_MODES] {
    foreach corner [setting FLAT_CORNERS] {
      set found [read_results [report_file $mode $corner]]
      if {![dict exists $found path]} {
        continue
      }
      puts $out ""
      puts $out "${mode}, ${corner}::"
      puts $out ""
      foreach row [dict get $found path] {
        lassign $row check rank slack start end
        puts $out [format "  %-5s %2s %9s  %-58s %s" $check $rank $slack $start $end]
      }
    }
  }

  puts $out ""
  puts $out "4 Checks"
  puts $out "========"
  puts $out ""
  puts $out "The judged keys and the reasons for a failure are listed below."
  puts $out ""
  foreach {key name} {setup flat_timing_setup hold flat_timing_hold clk_core flat_clk_core_skew port_clocks flat_port_clocks} {
    set problems [judge_key $key]
    puts $out "- $name: [expr {[llength $problems] ? "fail" : "pass"}]"
    foreach problem [lrange $problems 0 9] {
      puts $out "  $problem"
    }
    if {[llength $problems] > 10} {
      puts $out "  and [expr {[llength $problems] - 10}] more"
    }
  }
  close $out
  puts "wrote [file join [setting FLAT_DIR] summary.rst]"
}

# The prepare and time steps run in the place-and-route tool, summary and
# judge in plain tclsh.
switch -- [setting FLAT_STEP] {
  prepare {
    prepare
  }
  time {
    time_mode
  }
  summary {
    summary
  }
  judge {
    judge
  }
  default {
    error "flat timing: unknown step [setting FLAT_STEP]"
  }
}
