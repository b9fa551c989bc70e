# Kirriemuir-EC three-lane block (24 taps, five SRAMs), 160 MHz speed grade in a compact outline: limits of the specification
# Every limit is that of the 160 MHz three-lane block except the outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 75000                  # planned size at three lanes: first synthesis counted 74,634 cells

[limits]
ir_drop_pct = 3                # static drop on each supply rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Core clock, functional mode: 160 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

# Configuration ring clock, functional mode: 25 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Received stream, from the adjacent channelizer
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Transmit reference, from the forward path across the die
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Cancelled stream
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Configuration ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: one carrier sample every 28 cycles (four carriers at up to 1.43 Msps each at 160 MHz),
# at most 36 cycles from received sample to cancelled output
[[goal]]
figure = "bench_sample_interval_cycles"
max = 28

[[goal]]
figure = "bench_latency_cycles"
max = 36

# Outline: aspect 1.5 at 60% starting utilization of the core, 15% under the die of the
# 160 MHz block in its first outline (2049.60 x 1368.36 um, 2,804,591 um2). With that block's
# 1,203,416 um2 of cells and SRAMs at the floorplan and its core margins, this die at
# aspect 1.5 holds a core at about 60% utilization.
[[goal]]
figure = "die_area_um2"
max = 2384000

# Power on the sustained workload, run at the 160 MHz period: within the budget that the chip
# holds for the three-lane block at 140 MHz (release 2.2, 111.1 mW), so the grade fits the same
# supply and package
[[goal]]
figure = "power_mw"
max = 111.1
