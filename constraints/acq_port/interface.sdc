# ============================================================================
# interface.sdc : drivers, loads and functional port budgets of acq_port
# ============================================================================
#
# Read by the functional modes and the flow after their clocks and case
# analysis. port_clocks holds {clock period} pairs of the port domain, and
# pin_clocks those of the rate clocks at their pins.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Left out where the partition's timing views are written, since the view
# would count the driver into every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# North inputs and seed outputs, port clock
# ----------------------------------------------------------------------------
# These count from the rate clock at the partition pin, not from the mean
# arrival: the top sees the partition's insertion delay inside its view.
# The front end launches on that clock, so the rate mux's generated clock,
# whose edge leaves the mux later, would move the launch along with it.
set north_inputs [get_ports {rx_sym[*] rx_valid rx_sob rx_sob_lane[*]}]
set seed_outputs [get_ports {seed[*] seed_valid}]
set port_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

foreach {clock period} $pin_clocks {
  set_input_delay  -clock $clock -add_delay -max [expr {0.50 * $period}] $north_inputs
  set_input_delay  -clock $clock -add_delay -min 0.0 $north_inputs
  set_output_delay -clock $clock -add_delay -max [expr {0.60 * $period}] $seed_outputs
  set_output_delay -clock $clock -add_delay -min 0.0 $seed_outputs

  # Outside shift, chain ends are timed on their own clock with a nominal
  # fifth of the period outside, since nothing reads them.
  set_output_delay -clock $clock -add_delay -max [expr {0.20 * $period}] $port_chain_outputs
  set_output_delay -clock $clock -add_delay -min 0.0 $port_chain_outputs
}

# ----------------------------------------------------------------------------
# Channels, clk_core
# ----------------------------------------------------------------------------
set channel_inputs  [get_ports {time_count[*] req_valid req_data[*] rsp_credit}]
set channel_outputs [get_ports {req_credit rsp_valid rsp_data[*] port_status[*]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.25 * $core_period}]  $channel_inputs
set_input_delay  {*}$outside -min [expr {-0.10 * $core_period}] $channel_inputs
set_output_delay {*}$outside -max [expr {0.25 * $core_period}]  $channel_outputs
set_output_delay {*}$outside -min [expr {-0.10 * $core_period}] $channel_outputs
set_output_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[3]}]
