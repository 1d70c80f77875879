# ============================================================================
# flow.sdc : aladfar_acq constraints for synthesis, placement and tree
# ============================================================================
#
# Both rates and scan shift are timed in one session: test_mode and scan_en
# stay free, and the partitions' views keep the arcs of every clock pin.

source constraints/aladfar_acq/clocks.sdc

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------
# scan_clk and the functional clocks meet only behind the test muxes
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core p*_clk_rx_h p*_clk_rx_l}]

# the two rate clocks of a port meet only behind its rate mux
foreach n $ports {
  set_clock_groups -logically_exclusive -group [get_clocks p${n}_clk_rx_h] -group [get_clocks p${n}_clk_rx_l]
}

set port_rates [list h $high_period l $low_period]
source constraints/aladfar_acq/interface.sdc
source constraints/aladfar_acq/crossings.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in[*] p*_scan_in[*]}]
set scan_outputs [get_ports {scan_out[*] p*_scan_out[*]}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max [expr {0.40 * $scan_period}] $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -add_delay -max [expr {0.40 * $scan_period}] $scan_outputs
set_output_delay {*}$outside -add_delay -min 0.0 $scan_outputs

# scan_en changes between shift and capture on the scan clock, so it is
# timed against scan_clk like the chain inputs. That gives its buffer tree
# a bound of one shift cycle and leaves no enable pin unconstrained.
set_input_delay  {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_en]

# test_mode is static and drives only the test muxes, bounded to one scan
# period
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
