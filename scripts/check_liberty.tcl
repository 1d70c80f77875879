# ============================================================================
# check_liberty.tcl : pin arcs of a level, on its layout or its view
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
# Design: the routed level with its SPEF, or the view in a wrapper
# ----------------------------------------------------------------------------
read_lef [setting LIBCHECK_TECH_LEF]
foreach lef [setting LIBCHECK_LEFS] {
  read_lef $lef
}
foreach lib [setting LIBCHECK_LIBS] {
  read_liberty $lib
}

set design [setting LIBCHECK_DESIGN]
if {$design eq "layout"} {
  read_db [setting LIBCHECK_DB]
  read_spef [setting LIBCHECK_SPEF]
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitic annotation report not understood"
  }
  if {$unannotated > [setting LIBCHECK_UNANNOTATED_LIMIT]} {
    error "$unannotated drivers without parasitics"
  }
} else {
  read_verilog [setting LIBCHECK_NETLIST]
  link_design [setting LIBCHECK_TOP]_wrapper
}

# ----------------------------------------------------------------------------
# Constraints: each clock at its pin, every pair apart
# ----------------------------------------------------------------------------
# No uncertainty and no driving cell, as the views are written. The layout
# takes the derates of the views' sessions, the view none of its own.
set groups {}
foreach {clock period} [setting LIBCHECK_CLOCKS] {
  create_clock -name $clock -period $period [get_ports $clock]
  set periods($clock) $period
  lappend groups -group [get_clocks $clock]
}
if {[llength $groups] > 2} {
  set_clock_groups -asynchronous {*}$groups
}
set_propagated_clock [all_clocks]

set derate [setting LIBCHECK_DERATE 0]
if {$derate > 0} {
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late  [expr {1.0 + $derate}]
}

foreach {direction pin clock} [setting LIBCHECK_ARCS] {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $pin]
  } else {
    set_output_delay 0 -clock $clock [get_ports $pin]
    set_load [setting LIBCHECK_LOAD] [get_ports $pin]
  }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# With no delay outside, an input's setup is the period less its slack and
# its hold the hold slack negated; an output's clock to output is the period
# less its setup slack, or its hold slack.
set out [open [setting LIBCHECK_OUT] w]
foreach {direction pin clock} [setting LIBCHECK_ARCS] {
  foreach side {max min} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from [get_ports $pin] -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $pin] -path_delay $side -group_path_count 1]
    }
    set value none
    set through -
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set value [expr {$side eq "max" ? $periods($clock) - $slack : ($direction eq "in" ? -$slack : $slack)}]
      set value [format %.3f $value]
      set other [expr {$direction eq "in" ? [get_property $end endpoint] : [get_property $end startpoint]}]
      set through [get_full_name $other]
    }
    puts $out [join [list arc $direction $pin $clock $side $value $through] "\t"]
    puts "$design: $direction $pin $clock $side $value ($through)"
  }
}
puts $out "end of arcs"
close $out
