# Karst-DLY sign-off limits, 120 MHz speed grade
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 120 MHz, three times the 40 MSPS sample rate; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Fabric clock, 40 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Line descriptors and transmit start, from the scan sequencer; the outside delay is wire and the sequencer's
# own register, so it stays 5.0 ns at the faster clock
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 5.0]

# Delay bus to the micro-beamformers across the die, 5.6 ns outside as at 90 MHz
[[timing.port]]
name = "dly_*"
modes = ["func"]
output_ns = [0.0, 5.6]

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]

# Sustained throughput: 256 / 4 lanes + 16 refill cycles per focal update
[[goal]]
figure = "bench_focal_cycles"
max = 80

# Focal-update strobe to the first four delays on the bus
[[goal]]
figure = "bench_latency_cycles"
max = 12

# The frozen outline of the 90 MHz release: a 2,738.40 x 1,958.04 um core inside a 2,758.56 x 1,980.72 um die
[[goal]]
figure = "die_area_um2"
max = 5464000
