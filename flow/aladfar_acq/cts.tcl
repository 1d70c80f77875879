# ============================================================================
# cts.tcl : clock trees of the top, then repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] groute_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set dir   [results_dir]
file delete -force $dir/5_1_cts_timing.rpt $dir/5_1_cts_clocks.rpt

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# apart from their port registers. Their pins leave the net here and join a
# branch of their port registers' tree once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [setting FP_SRAM_MASTER]} {
    continue
  }
  set iterm [$inst findITerm [setting SRAM_CLOCK_PIN]]
  if {![regexp [setting FP_SRAM_NAME] [$inst getName] -> index]} {
    error "cts: [$inst getName] does not match [setting FP_SRAM_NAME]"
  }
  dict set sram_pins $index $iterm
  $iterm disconnect
}
puts "cts: [dict size $sram_pins] SRAM clock pins taken off the tree"

keep_north_nets

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
eval [setting TOP_CTS_CMD]

# Each SRAM joins the net SRAM_CLOCK_LEVELS above the leaf nearest its clock
# pin among its own port's registers. Its pin lies 84 um up the channel
# behind a buffer of its own, so a lower branch would clock it after its
# port registers and cost hold buffers on every input, since the macro asks
# 50 ps of hold.
dict for {index iterm} $sram_pins {
  set pattern [format [setting SRAM_CLOCK_SOURCE] $index]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach clock_iterm [$inst getITerms] {
      if {[[$clock_iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set net [$clock_iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set box [$driver getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf clock net of $pattern for SRAM $index"
  }
  set leaf [lindex $best 1]
  set branch $leaf
  for {set level 0} {$level < [setting SRAM_CLOCK_LEVELS]} {incr level} {
    foreach driver [$branch getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    set branch $next
  }

  # A buffer beside the clock pin keeps the SRAM's edge sharp at the end of
  # the channel wire, which alone gave 147 ps of slew at SS.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting SRAM_CLOCK_BUFFER]] clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clk_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: SRAM %s on %s above leaf %s, leaf driver %.1f um from its pin" $index \
    [$branch getName] [$leaf getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Constraints behind the tree, then repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_report "tree built" $dir/5_1_cts_clocks.rpt
timing_summary "tree built" $dir/5_1_cts_timing.rpt

repair_design
repair_timing -setup
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_report "after repair" $dir/5_1_cts_clocks.rpt
timing_summary "after repair" $dir/5_1_cts_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 3 >> $dir/5_1_cts_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 3 >> $dir/5_1_cts_timing.rpt

save_stage 5_1_cts
