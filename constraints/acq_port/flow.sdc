# ============================================================================
# flow.sdc : acq_port constraints for synthesis, placement and tree
# ============================================================================
#
# Both rates and scan shift are timed in one session: test_mode and scan_en
# stay free, and each clock reaches the registers through the muxes.

source constraints/acq_port/clocks.sdc

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------
# scan_clk and the functional clocks meet only behind the test muxes
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core clk_rx_h clk_rx_l}]

# Both rate clocks reach every port register and port pin through the rate
# mux, never at once. The mux's own select chains, which do cross, are
# bounded in every sign-off mode.
set_clock_groups -logically_exclusive -group [get_clocks clk_rx_h] -group [get_clocks clk_rx_l]

set port_clocks [list clk_rx_h $high_period clk_rx_l $low_period]
set pin_clocks  $port_clocks
source constraints/acq_port/interface.sdc
source constraints/acq_port/crossings.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max [expr {0.45 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -add_delay -max [expr {0.45 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -add_delay -min 0.0 [get_ports {scan_out[*]}]

# scan_en changes between shift and capture on the scan clock, so it is
# timed against scan_clk like the chain inputs. That gives its buffer tree
# a bound of one shift cycle and leaves no enable pin unconstrained.
set_input_delay  {*}$outside -max [expr {0.45 * $scan_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_en]

# Capture under scan_clk would see the whole skew between the core and port
# trees on the crossings, which are asynchronous in function and captured
# across in no sign-off mode. In shift the scan flops take SI, so their D
# pins lose the hold check from the core domain under every clock, as in the
# functional modes. The synchronizers' first stages take D in shift too and
# keep theirs. Before the scan swap there are no scan flops.
# The exception lies inside scan_clk in shift. Its ground: with scan_en at 1
# a scan flop's D is not selected, which the scan-shift mode's case analysis
# states, and the scan shift simulation (make scan-sim) shows on the placed
# netlist: every chain shifts its pattern bit for bit while the functional
# inputs follow noise, and a copy whose one flop takes D in shift fails it
# (--break capture). Scan capture across these crossings is not timed: test
# patterns mask the port registers that take core data (integration notes,
# test mode).
set shifted [get_pins -quiet -of_objects [all_registers -clock clk_rx_h] -filter "name == SE"]
if {[llength $shifted] > 0} {
  set_false_path -hold -from [all_registers -clock clk_core] \
    -to [get_pins -of_objects [get_cells -of_objects $shifted] -filter "name == D"]
}

# test_mode is static and drives only the test muxes, bounded to one scan
# period
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
