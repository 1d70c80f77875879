# ============================================================================
# clock_report.tcl : routed clock insertion and skew by mode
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

# ----------------------------------------------------------------------------
# Report file
# ----------------------------------------------------------------------------
# A report holds one row a clock, rows for the macro clock pins, then the
# closing line. The judge and the summary read the rows back, so their
# fields are fixed:
#   clock NAME judged LIMITS registers N min T max T mean T skew T
#         skew_early_out T early N slew T
#   pins CLOCK MASTER/PIN N min T max T slew T
set closing "end of clock report"

proc read_report {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  if {[lsearch -exact $lines $::closing] < 0} {
    error "$file has no closing line, so the session did not finish"
  }
  set clocks {}
  set pins {}
  set head {}
  foreach line $lines {
    if {[string match "pins *" $line]} {
      if {[llength $line] != 10} {
        error "$file: line not understood: $line"
      }
      lappend pins [lmap index {1 2 3 5 7 9} {lindex $line $index}]
      continue
    }
    if {[regexp {^(level|mode|corner|parasitics):\s+(.*)$} $line -> key value]} {
      dict set head $key $value
      continue
    }
    if {![string match "clock *" $line]} {
      continue
    }
    if {[llength $line] != 20 || [lindex $line 2] ne "judged"} {
      error "$file: line not understood: $line"
    }
    set row {}
    foreach {key value} [lrange $line 2 end] {
      dict set row $key $value
    }
    dict set clocks [lindex $line 1] $row
  }
  foreach key {level mode corner parasitics} {
    if {![dict exists $head $key]} {
      error "$file has no $key line"
    }
  }
  if {[dict size $clocks] == 0} {
    error "$file lists no clock"
  }
  return [list $head $clocks $pins]
}

proc is_number {value} {
  return [string is double -strict $value]
}

# Faults of one report against the limits: insertion on every functional
# clock, skew on the port domains, both only where the row says so.
proc report_faults {file insertion_limit skew_limit} {
  lassign [read_report $file] head clocks pins
  set faults {}
  dict for {clock row} $clocks {
    lassign [split [dict get $row judged] ,] insertion skew
    set registers [dict get $row registers]
    if {![string is integer -strict $registers]} {
      error "$file: $clock has no register count"
    }
    if {$registers == 0} {
      continue
    }
    foreach key {max skew} {
      if {![is_number [dict get $row $key]]} {
        error "$file: $clock has no $key figure"
      }
    }
    if {$insertion eq "insertion" && [dict get $row max] > $insertion_limit} {
      lappend faults [format "%s insertion %.1f ps over %.1f ps" $clock [dict get $row max] $insertion_limit]
    }
    if {$skew eq "skew" && [dict get $row skew] > $skew_limit} {
      lappend faults [format "%s skew %.1f ps over %.1f ps" $clock [dict get $row skew] $skew_limit]
    }
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Judge: every mode and corner of one level
# ----------------------------------------------------------------------------
proc judge {} {
  set level [setting CLOCK_LEVEL]
  set insertion_limit [setting CLOCK_INSERTION_LIMIT]
  set skew_limit [setting CLOCK_SKEW_LIMIT]
  set failed 0
  foreach mode [setting CLOCK_MODES] {
    foreach corner [setting CLOCK_CORNERS] {
      set file [file join [setting CLOCK_DIR] ${level}_${mode}_${corner}.rpt]
      if {[catch {
        lassign [read_report $file] head
        foreach {key value} [list level $level mode $mode corner $corner] {
          if {[dict get $head $key] ne $value} {
            error "$file is of $key [dict get $head $key]"
          }
        }
        report_faults $file $insertion_limit $skew_limit
      } faults]} {
        puts "clock report: $level $mode $corner cannot be judged: $faults"
        set failed 1
        continue
      }
      if {[llength $faults] == 0} {
        puts "clock report: $level $mode $corner within limits"
        continue
      }
      set failed 1
      foreach fault $faults {
        puts "clock report: $level $mode $corner: $fault"
      }
    }
  }
  return $failed
}

# ----------------------------------------------------------------------------
# Summary: one table of all reports
# ----------------------------------------------------------------------------
proc rst_table {out titles rows} {
  set widths [lmap title $titles {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set format [join [lmap width $widths {return -level 0 "%-${width}s"}] " "]
  puts $out $rule
  puts $out [string trimright [format $format {*}$titles]]
  puts $out $rule
  foreach row $rows {
    puts $out [string trimright [format $format {*}$row]]
  }
  puts $out $rule
}

proc summary {} {
  set insertion_limit [setting CLOCK_INSERTION_LIMIT]
  set skew_limit [setting CLOCK_SKEW_LIMIT]
  set rows {}
  set pin_groups {}
  set notes {}
  foreach level [setting CLOCK_LEVELS] {
    foreach mode [setting CLOCK_MODES] {
      foreach corner [setting CLOCK_CORNERS] {
        set file [file join [setting CLOCK_DIR] ${level}_${mode}_${corner}.rpt]
        if {[catch {read_report $file} result]} {
          lappend rows [list $level $mode $corner "(no report)" - - - - - - - - -]
          lappend notes "$level $mode $corner: $result"
          continue
        }
        lassign $result head clocks pins
        if {![string match "read*" [dict get $head parasitics]]} {
          lappend notes "$level $mode $corner: parasitics [dict get $head parasitics]."
        }
        set faults [report_faults $file $insertion_limit $skew_limit]
        dict for {clock row} $clocks {
          if {[dict get $row registers] == 0} {
            continue
          }
          set over [lsearch -all -inline -glob $faults "$clock *"]
          set line [list $level $mode $corner $clock]
          foreach key {judged registers min max mean skew skew_early_out slew} {
            lappend line [dict get $row $key]
          }
          lappend line [expr {[llength $over] ? "over" : "within"}]
          lappend rows $line
        }
        foreach pin $pins {
          lassign $pin clock group count low high slew
          set key [list $level $mode $corner [regsub {^p[0-9]+_} $clock pN_] $group]
          if {[dict exists $pin_groups $key]} {
            lassign [dict get $pin_groups $key] total previous_low previous_high previous_slew
            set count [expr {$count + $total}]
            set low [expr {min($low, $previous_low)}]
            set high [expr {max($high, $previous_high)}]
            set slew [expr {max($slew, $previous_slew)}]
          }
          dict set pin_groups $key [list $count $low $high $slew]
        }
      }
    }
  }

  set out [open [file join [setting CLOCK_DIR] summary.rst] w]
  puts $out ".. Generated by scripts/clock_report.tcl (make report-clocks) from the routed databases; do not edit."
  puts $out ""
  puts $out "======================"
  puts $out "Routed clock summary"
  puts $out "======================"
  puts $out ""
  puts $out "1 Registers"
  puts $out "==========="
  puts $out ""
  puts $out "Both levels were timed on their routed databases with propagated clocks,"
  puts $out "extracted wires and the constraints of each mode, one corner a session."
  puts $out "The figures are late arrivals of the rising edge at the register clock pins,"
  puts $out "counted from the block pin with the constraints' derates. Insertion (max) is"
  puts $out "limited to $insertion_limit ps on every functional clock and skew to $skew_limit ps in each port"
  puts $out "domain, as the column Judged gives. The second skew leaves out the registers"
  puts $out "that the partition's tree clocks early on purpose, and is not judged. The"
  puts $out "clk_core skew across both levels is judged by the flat timing. Clocks that"
  puts $out "reach no register in a mode are left out of the following table."
  puts $out ""
  rst_table $out {Level Mode Corner Clock Judged Registers "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)" \
    "Skew, early out (ps)" "Slew (ps)" Result} $rows
  puts $out ""
  puts $out "2 Macro clock pins"
  puts $out "=================="
  puts $out ""
  puts $out "Clock arrival at the pins of the partitions and SRAMs, which no limit of this"
  puts $out "report applies to. The port clocks of the top are grouped over the ports."
  puts $out ""
  set pin_rows {}
  dict for {key value} $pin_groups {
    lassign $value count low high slew
    lappend pin_rows [concat $key [list $count [format_figure $low] [format_figure $high] [format_figure $slew]]]
  }
  rst_table $out {Level Mode Corner Clock Pin Pins "Min (ps)" "Max (ps)" "Slew (ps)"} $pin_rows
  if {[llength $notes] > 0} {
    puts $out ""
    puts $out "3 Notes"
    puts $out "======="
    puts $out ""
    foreach note $notes {
      puts $out "- $note"
    }
  }
  close $out
  puts "clock report: [file join [setting CLOCK_DIR] summary.rst] written"
  return 0
}

# ----------------------------------------------------------------------------
# Measurement helpers
# ----------------------------------------------------------------------------
proc format_figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# early and late arrival of the rising edge at a pin, from the clock's edge
proc clock_arrival {clock pin} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Cells up the clock net from a pin, through cells of one input, to the
# first cell of several inputs (a mux or a clock gate) or a port.
proc clock_drivers {pin} {
  global driver_cache
  set names {}
  set nets [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set net_name [get_full_name $nets]
    if {[info exists driver_cache($net_name)]} {
      return [concat $names $driver_cache($net_name)]
    }
    set driver [get_pins -quiet -of_objects $nets -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend names [get_full_name $cell]
    set inputs {}
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[llength [get_nets -quiet -of_objects $input]] > 0} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set nets [get_nets -quiet -of_objects [lindex $inputs 0]]
  }
  return $names
}

# Registers the flow clocks early on purpose: those named by the early
# register pattern, and those behind one of the early clock gates or the
# early buffers that the partition's tree step adds.
proc is_early {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set registers [setting CLOCK_EARLY_REGISTERS "^$"]
  if {$registers ne "^$" && [regexp $registers $cell]} {
    return 1
  }
  set gates [setting CLOCK_EARLY_GATES "-"]
  set buffers [setting CLOCK_EARLY_BUFFERS "^$"]
  foreach name [clock_drivers $pin] {
    if {$name in $gates || ($buffers ne "^$" && [regexp $buffers $name])} {
      return 1
    }
  }
  return 0
}

# Blocks by their LEF class: the timer calls the SRAM no macro.
proc block_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        dict set names [$master getName] 1
      }
    }
  }
  return $names
}

proc is_block {cell} {
  return [expr {[get_property $cell is_macro] || [dict exists $::blocks [get_property $cell ref_name]]}]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc macro_group {pin} {
  set name [get_full_name $pin]
  return "[get_property [get_cells -of_objects $pin] ref_name]/[string range $name [expr {[string last / $name] + 1}] end]"
}

proc spread {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ----------------------------------------------------------------------------
# Measurement: one level, one mode, one corner
# ----------------------------------------------------------------------------
proc measure {} {
  set level [setting CLOCK_LEVEL]
  set mode [setting CLOCK_MODE]
  set corner [setting CLOCK_CORNER]
  set file [setting CLOCK_OUT]
  file delete -force $file
  file mkdir [file dirname $file]

  # views, one corner
  read_lef [setting CLOCK_TECH_LEF]
  foreach lef [setting CLOCK_LEFS] {
    read_lef $lef
  }
  set libraries [setting CLOCK_LIBS]
  foreach library $libraries {
    read_liberty $library
  }
  read_db [setting CLOCK_DB]

  # Extracted wires: the level's SPEF where one is given, else extracted here.
  set spef [setting CLOCK_SPEF "-"]
  if {$spef ne "-"} {
    if {![file exists $spef]} {
      error "parasitics $spef are missing"
    }
    read_spef $spef
    set parasitics "read from $spef"
  } else {
    # Without extraction the session still reports, on wires without
    # parasitics, and says so in the report and the summary.
    set scratch [file rootname $file].spef
    if {[catch {
      extract_parasitics -ext_model_file [setting CLOCK_RCX_RULES]
      write_spef $scratch
      read_spef $scratch
    } message]} {
      set parasitics "none, extraction failed ($message), wires timed without parasitics"
    } else {
      set parasitics "extracted in the session with [file tail [setting CLOCK_RCX_RULES]]"
    }
    file delete -force $scratch
  }

  # The port budgets count from the mean register arrival, which the
  # constraints' helper finds only with the tree marked as built.
  set ::clock_tree_built 1
  read_sdc [setting CLOCK_SDC]
  set_propagated_clock [all_clocks]

  set ::blocks [block_masters]
  set functional [setting CLOCK_FUNCTIONAL]
  set domains [setting CLOCK_PORT_DOMAINS]
  set macro_pins [setting CLOCK_MACRO_PINS]
  set rows {}
  set pin_rows {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set late {}
    set kept {}
    set slews {}
    set early_count 0
    set worst_slew -1
    set worst_pin ""
    set macro_groups {}
    set seen {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      set cell [get_cells -of_objects $pin]
      set arrival [clock_arrival $clock $pin]
      if {$arrival eq ""} {
        continue
      }
      if {[is_block $cell]} {
        dict set seen [get_full_name $pin] 1
        dict lappend macro_groups [macro_group $pin] [list [lindex $arrival 1] [get_property $pin slew_max]]
        continue
      }
      lappend late [lindex $arrival 1]
      set slew [get_property $pin slew_max]
      lappend slews $slew
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {[is_early $pin]} {
        incr early_count
      } else {
        lappend kept [lindex $arrival 1]
      }
    }

    # macro clock pins that the timer keeps no check on
    foreach pin [get_pins -quiet [lmap name $macro_pins {return -level 0 "*/$name"}]] {
      if {[dict exists $seen [get_full_name $pin]] || ![is_block [get_cells -of_objects $pin]]} {
        continue
      }
      set arrival [clock_arrival $clock $pin]
      if {$arrival ne ""} {
        dict lappend macro_groups [macro_group $pin] [list [lindex $arrival 1] [get_property $pin slew_max]]
      }
    }

    set judged [list [expr {[matches $functional $clock] ? "insertion" : "-"}] \
      [expr {[matches $domains $clock] ? "skew" : "-"}]]
    if {[llength $late] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      set row [list clock $clock judged [join $judged ,] registers [llength $late] \
        min [format_figure [tcl::mathfunc::min {*}$late]] max [format_figure [tcl::mathfunc::max {*}$late]] \
        mean [format_figure $mean] skew [format_figure [spread $late]] \
        skew_early_out [format_figure [spread $kept]] early $early_count \
        slew [format_figure [tcl::mathfunc::max {*}$slews]]]
    } else {
      set row [list clock $clock judged [join $judged ,] registers 0 min - max - mean - skew - \
        skew_early_out - early 0 slew -]
    }
    lappend rows $row
    if {$worst_pin ne ""} {
      lappend pin_rows [format "worst slew of %s %.1f ps at %s" $clock $worst_slew $worst_pin]
    }
    dict for {group pairs} $macro_groups {
      set values [lmap pair $pairs {lindex $pair 0}]
      set pin_slews [lmap pair $pairs {lindex $pair 1}]
      lappend pin_rows [format "pins %s %s %d min %s max %s slew %s" $clock $group [llength $values] \
        [format_figure [tcl::mathfunc::min {*}$values]] [format_figure [tcl::mathfunc::max {*}$values]] \
        [format_figure [tcl::mathfunc::max {*}$pin_slews]]]
    }
  }

  # report
  set out [open $file.part w]
  puts $out "# Generated by scripts/clock_report.tcl; do not edit."
  puts $out "level:      $level"
  puts $out "mode:       $mode"
  puts $out "corner:     $corner"
  puts $out "database:   [setting CLOCK_DB]"
  puts $out "parasitics: $parasitics"
  puts $out "sdc:        [setting CLOCK_SDC]"
  puts $out "libraries:  [llength $libraries] files, [join [lsort -unique [lmap library $libraries {file tail $library}]] { }]"
  puts $out ""
  puts $out "Late arrival of the rising edge at each register clock pin, from the block"
  puts $out "pin, propagated clocks on extracted wires, with the constraints' derates."
  puts $out "Insertion: min, max and mean over the registers. Skew: max - min. The second"
  puts $out "skew leaves out the registers that the flow clocks early on purpose (early)."
  puts $out "Slew: worst transition at those pins. Macro pins are listed apart and judged"
  puts $out "by none of the limits. Judged: insertion limit [setting CLOCK_INSERTION_LIMIT] ps, skew limit [setting CLOCK_SKEW_LIMIT] ps."
  puts $out ""
  foreach row $rows {
    puts $out $row
  }
  foreach line $pin_rows {
    puts $out $line
  }
  puts $out ""
  puts $out $::closing
  close $out
  file rename -force $file.part $file

  set faults [report_faults $file [setting CLOCK_INSERTION_LIMIT] [setting CLOCK_SKEW_LIMIT]]
  set in [open $file]
  puts [read $in]
  close $in
  foreach fault $faults {
    puts "clock report: $level $mode $corner: $fault"
  }
  return 0
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
set action [setting CLOCK_ACTION measure]
if {[catch {
  switch -- $action {
    measure { set status [measure] }
    judge   { set status [judge] }
    summary { set status [summary] }
    default { error "unknown action $action" }
  }
} message]} {
  puts "clock report: $action failed: $message"
  exit 1
}
exit $status
