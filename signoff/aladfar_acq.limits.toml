# Aladfar-ACQ top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                     # the top's own cells: twice its estimate of 16,000

[limits]
ir_drop_pct = 2.0                 # the 3% per rail is shared out: 2.0 at the top, 1.0 inside each partition

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 8 ps.

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift", "high_rate", "low_rate"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_core", "*clk_rx_h"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = ["*clk_rx_l"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name = ["*"]
modes = ["high_rate"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = ["*"]
modes = ["low_rate"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.05647]

# Port budgets, as a share of the period of the port's active clock

[[timing.port]]
name = ["p*_rx_sym*", "p*_rx_valid", "p*_rx_sob*"]
modes = ["high_rate", "low_rate"]
input_pct = [0, 45]

[[timing.port]]
name = ["p*_seed*"]
modes = ["high_rate", "low_rate"]
output_pct = [0, 50]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["high_rate", "low_rate"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency of the sustained workload, in port-clock cycles

[[goal]]
figure = "bench_acq_period"
max = 800

[[goal]]
figure = "bench_max_seed_latency"
max = 800

# Outline at RTL freeze: eight partitions at 58% start utilization, channels
# of at most 12 um, the SRAM end bands and the spine give 766.9 x 193.3 um
# (148,248 um2) at 4:1; 1% allows for rounding of the row grid.
[[goal]]
figure = "die_area_um2"
max = 149800
