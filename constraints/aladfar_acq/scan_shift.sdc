# ============================================================================
# scan_shift.sdc : aladfar_acq sign-off mode, scan shift on scan_clk
# ============================================================================

source constraints/aladfar_acq/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test muxes pass scan_clk to every register
set_case_analysis 1 [get_ports test_mode]

# Shift: scan flops take SI, and the clock gates' test enables hold them open.
set_case_analysis 1 [get_ports scan_en]

# Resets are held released during shift, so that the reset synchronizers
# leave the chains alone.
set_case_analysis 1 [get_ports {rst_core_n p*_rst_n}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Inside each partition the test muxes pass scan_clk alone. The view's arcs
# from the functional clock pins stand for paths that this mode does not have.
set_disable_timing [get_pins {u_port*/clk_rx_h u_port*/clk_rx_l u_port*/clk_core}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, scan_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# The chains shift on the mean scan_clk arrival, 40% of the shift period
# each side of the pins.
set chain_inputs  [get_ports {scan_in[*] p*_scan_in[*]}]
set chain_outputs [get_ports {scan_out[*] p*_scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max [expr {0.40 * $scan_period}] $chain_inputs
set_input_delay  {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# While the chains shift every scan flop takes SI, so nothing captures the
# functional inputs. In test mode the chip changes them only from 50% to 80%
# of the shift period after the clock edge, or holds them. The scan shift
# simulation toggles them at both edges and in between and sees every chain
# intact.
set functional_inputs [get_ports {p*_rx_sym[*] p*_rx_valid p*_rx_sob p*_rx_sob_lane[*]
  s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay  {*}$outside -max [expr {0.80 * $scan_period}] $functional_inputs
set_input_delay  {*}$outside -min [expr {0.50 * $scan_period}] $functional_inputs

# The chip reads no functional output in test mode. They keep the chain
# outputs' shares from the mean scan_clk arrival, as the sign-off asks of
# every budget. Counted from the pin, they failed its sdc check (run S7).
set functional_outputs [get_ports {p*_seed[*] p*_seed_valid s_axis_tready m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
