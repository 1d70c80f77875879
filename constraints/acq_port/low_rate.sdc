# ============================================================================
# low_rate.sdc : acq_port sign-off mode, port on clk_rx_l
# ============================================================================

source constraints/acq_port/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# functional operation: test muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# functional operation: scan flops take D
set_case_analysis 0 [get_ports scan_en]

# Scan inputs are a don't-care with scan_en low. Holding them keeps their
# SI paths out of functional timing.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The rate mux stays on clk_rx_l in this mode, so clk_rx_h clocks only the
# select chain on its own side of the mux.
set_case_analysis 0 [get_pins u_rate_mux.u_clk_out/A2]
set_case_analysis 1 [get_pins u_rate_mux.u_clk_out/B2]

# ----------------------------------------------------------------------------
# Port clock
# ----------------------------------------------------------------------------
# rate mux output, a copy of clk_rx_l in this mode
create_generated_clock -name clk_port -source [get_ports clk_rx_l] -master_clock clk_rx_l \
  -combinational [get_pins u_rate_mux.u_clk_out/Y]
set_clock_uncertainty -setup 56.48 [get_clocks clk_port]
set_clock_uncertainty -hold  8.0   [get_clocks clk_port]

set port_clocks [list clk_port $low_period]
set pin_clocks  [list clk_rx_l $low_period]
source constraints/acq_port/interface.sdc
source constraints/acq_port/crossings.sdc

# ----------------------------------------------------------------------------
# Rate mux select chains
# ----------------------------------------------------------------------------
# The chain on the clk_rx_h side takes the rate select and the state of the
# clk_rx_l chain through two falling-edge stages. One high-rate period bounds
# the select's skew against the other chain's state.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks {clk_port clk_rx_l}] -to [get_clocks clk_rx_h]
set_false_path -hold -from [get_clocks {clk_port clk_rx_l}] -to [get_clocks clk_rx_h]

# state of the clk_rx_h chain into the clk_rx_l chain and the port's
# two-stage synchronizer, bounded as above
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_rx_h] -to [get_clocks {clk_port clk_rx_l}]
set_false_path -hold -from [get_clocks clk_rx_h] -to [get_clocks {clk_port clk_rx_l}]
