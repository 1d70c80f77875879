# Aladfar-ACQ port partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000                     # twice the partition's estimate of 24,000

[limits]
ir_drop_pct = 1.0                 # the 3% per rail is shared out: 2.0 at the top, 1.0 inside each partition

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 8 ps.

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift", "high_rate", "low_rate"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_core", "clk_rx_h"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = ["clk_rx_l"]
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

# Outline at RTL freeze: the partition's start utilization of 58% on the
# frozen netlist gives 77.0 x 133.9 um (10,310 um2); 1% allows for rounding
# of the row grid and small netlist changes that a report calls for.
[[goal]]
figure = "die_area_um2"
max = 10420
