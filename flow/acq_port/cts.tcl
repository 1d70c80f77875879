# ============================================================================
# cts.tcl : clock trees and repair of the port partition
# ============================================================================

source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

set results [results_dir]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CTS_TRUNK_LAYERS]

repair_policy

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, which repairs keep.
buffer_ports -buffer_cell [setting PORT_BUFFER]
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. Trunks go on M4 and M5, so
# the tree is estimated with M5's 19 ohm/um, which shortens the insertion.
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]

# The port registers see both rate clocks and scan_clk through the rate mux
# and the test mux, so one tree behind the test mux serves all three. The
# rate pins' own nets stay unbuffered: a tree there only delayed the mux and
# the port registers behind it, to balance the mux's four select flops.
set_cts_config -skip_nets [setting CTS_SKIP_NETS]
clock_tree_synthesis \
  -root_buf [setting CTS_ROOT_BUF] \
  -buf_list [setting CTS_BUF_LIST] \
  -max_skew [setting CTS_MAX_SKEW] \
  -max_slew [setting CTS_MAX_SLEW] \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE]
report_cts -out_file $results/4_cts_tree.rpt

# Each rate pin still gets one buffer of its own, as every switching port.
foreach net [setting CTS_SKIP_NETS] {
  insert_buffer -net $net -buffer_cell [setting CTS_ROOT_BUF] \
    -buffer_name clkbuf_pin_$net -net_name ${net}_pin
}

# The north inputs may change at the clock edge at the pin, so each needs as
# much delay as the insertion to its register, and at the fast corner more
# than setup leaves room for at the slow one. Their registers' clock gate
# therefore hangs on the root net of its tree, ahead of the tree's buffers.
set block [ord::get_db_block]
foreach name [setting CTS_EARLY_GATES] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set net [$clock_pin getNet]
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "clock gate $name on [$net getName], driven by [$driver getName]"
}

# The seed outputs leave 40% of the period for insertion, clock to output
# and the port buffer, which the full tree does not fit in. Their registers
# get buffers of their own, CTS_EARLY_LEVELS levels up the tree, in groups
# of at most CTS_CLUSTER_SIZE by position; paths into them have the slack.
set pins {}
foreach inst [$block getInsts] {
  if {[regexp [setting CTS_EARLY_REGISTERS] [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend pins [list [lindex [$inst getLocation] 0] [$inst findITerm CLK]]
  }
}
set pins [lsort -integer -index 0 $pins]
set net [[lindex $pins 0 1] getNet]
for {set level 0} {$level < [setting CTS_EARLY_LEVELS]} {incr level} {
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
# The seed valid flag leaves through an inverter and the port buffer, one
# stage more than the seed bits, so its register skips the early buffer.
set grouped {}
foreach item $pins {
  set pin [lindex $item 1]
  if {[regexp [setting CTS_EARLIEST_REGISTERS] [[$pin getInst] getName]]} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {[llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [[$old getFirstOutput] getInst]
      odb::dbNet_destroy $old
    }
    puts "earliest clock: [[$pin getInst] getName] on [$net getName]"
  } else {
    lappend grouped $item
  }
}
set pins $grouped

set master [[ord::get_db] findMaster [setting CTS_ROOT_BUF]]
set size [setting CTS_CLUSTER_SIZE]
for {set first 0} {$first < [llength $pins]} {incr first $size} {
  set group [lrange $pins $first [expr {$first + $size - 1}]]
  set buffer [odb::dbInst_create $block $master clkbuf_early_$first]
  set out [odb::dbNet_create $block clk_early_$first]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set x 0
  set y 0
  foreach item $group {
    set pin [lindex $item 1]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $out
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    # a tree buffer left without loads goes
    if {[llength [$old getITerms]] == 1} {
      set orphan [[$old getFirstOutput] getInst]
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $old
    }
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  puts "early clock: [llength $group] registers on [$buffer getName], fed from [$net getName]"
}
detailed_placement

# The port budgets count from the registers' mean arrival once the tree
# stands: the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage 4_cts_tree

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
repair_hold
detailed_placement
check_placement -verbose
save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $results/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $results/4_cts_hold.rpt
