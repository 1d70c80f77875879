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

# A tree buffer left without loads by the moves below goes, and so does
# each buffer above it that drove nothing else.
proc drop_unloaded_branch {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    puts "unloaded tree buffer [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# The north inputs may change at the clock edge at the pin, so each needs as
# much delay as the insertion to its register. Their registers' clock gate
# therefore hangs on the output of the tree's root buffer, ahead of the rest
# of the tree. On the test mux's own output it slowed the whole tree by 11 ps
# and came more than 80 ps ahead of the latest register.
set block [ord::get_db_block]
foreach name [setting CTS_EARLY_GATES] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set old [$clock_pin getNet]
  set net $old
  set root_net $old
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      break
    }
    set root_net $net
    set net [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $root_net
  drop_unloaded_branch $old
  puts "clock gate $name on [$root_net getName]"
}

# The seed outputs leave 40% of the period for insertion, clock to output
# and the port buffer, which the full tree does not fit in. Their registers
# get buffers of their own in equal groups of at most CTS_CLUSTER_SIZE by
# position. One feed buffer beside the tree's branch towards them drives the
# group buffers from the net CTS_EARLY_LEVELS levels up, so that the tree
# net carries a single load for them. As six loads there they held the
# south half of the tree 12 ps late.
set pins {}
foreach inst [$block getInsts] {
  if {[regexp [setting CTS_EARLY_REGISTERS] [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend pins [list [lindex [$inst getLocation] 0] [$inst findITerm CLK]]
  }
}
set pins [lsort -integer -index 0 $pins]
set net [[lindex $pins 0 1] getNet]
for {set level 0} {$level < [setting CTS_EARLY_LEVELS]} {incr level} {
  set branch [[$net getFirstOutput] getInst]
  set net [[$branch findITerm A] getNet]
}

set master [[ord::get_db] findMaster [setting CTS_ROOT_BUF]]
set feed [odb::dbInst_create $block $master clkbuf_early_feed]
set feed_net [odb::dbNet_create $block clk_early_feed]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $net
[$feed findITerm Y] connect $feed_net
$feed setLocation {*}[$branch getLocation]
$feed setPlacementStatus PLACED
puts "early feed on [$net getName] beside [$branch getName]"

# The seed valid flag leaves from an RVT register, 25 ps slower to its
# output than the SLVT seed bits, so it takes a buffer of its own on the
# feed net, about 8 ps ahead of the groups.
set groups {}
set grouped {}
foreach item $pins {
  if {[regexp [setting CTS_EARLIEST_REGISTERS] [[[lindex $item 1] getInst] getName]]} {
    lappend groups [list $item]
  } else {
    lappend grouped $item
  }
}
set count [expr {([llength $grouped] + [setting CTS_CLUSTER_SIZE] - 1) / [setting CTS_CLUSTER_SIZE]}]
set size [expr {([llength $grouped] + $count - 1) / $count}]
for {set first 0} {$first < [llength $grouped]} {incr first $size} {
  lappend groups [lrange $grouped $first [expr {$first + $size - 1}]]
}

set first 0
foreach group $groups {
  set buffer [odb::dbInst_create $block $master clkbuf_early_$first]
  set out [odb::dbNet_create $block clk_early_$first]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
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
    drop_unloaded_branch $old
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  puts "early clock: [llength $group] registers on [$buffer getName]"
  incr first [llength $group]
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
