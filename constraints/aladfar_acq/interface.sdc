# ============================================================================
# interface.sdc : drivers, loads and functional port budgets of aladfar_acq
# ============================================================================
#
# Read by the functional modes and the flow after their clocks and case
# analysis. port_rates holds {suffix period} pairs of the rate clocks timed.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Left out where the top's timing views are written, since the view would
# count the driver into every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# West edge, clk_core
# ----------------------------------------------------------------------------
set mac_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set mac_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] $mac_inputs
set_input_delay  {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# Outside shift, chain ends are timed on their own clock with a nominal
# tenth of the period outside, since nothing reads them.
set core_chain_ends [get_ports {scan_out[*] p*_scan_out[3]}]
set_output_delay {*}$outside -max [expr {0.10 * $core_period}] $core_chain_ends
set_output_delay {*}$outside -min 0.0 $core_chain_ends

# ----------------------------------------------------------------------------
# North and south edges, port clocks
# ----------------------------------------------------------------------------
foreach n $ports {
  set north [get_ports [list p${n}_rx_sym[*] p${n}_rx_valid p${n}_rx_sob p${n}_rx_sob_lane[*]]]
  set south [get_ports [list p${n}_seed[*] p${n}_seed_valid]]
  set chain_ends [get_ports [list p${n}_scan_out[0] p${n}_scan_out[1] p${n}_scan_out[2]]]

  foreach {rate period} $port_rates {
    set outside [at_mean_arrival p${n}_clk_rx_${rate}]
    set_input_delay  {*}$outside -add_delay -max [expr {0.45 * $period}] $north
    set_input_delay  {*}$outside -add_delay -min 0.0 $north
    set_output_delay {*}$outside -add_delay -max [expr {0.50 * $period}] $south
    set_output_delay {*}$outside -add_delay -min 0.0 $south
    set_output_delay {*}$outside -add_delay -max [expr {0.10 * $period}] $chain_ends
    set_output_delay {*}$outside -add_delay -min 0.0 $chain_ends
  }
}
