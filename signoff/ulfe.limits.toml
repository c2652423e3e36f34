# Spinebill-ULFE: the specification's limits for the block ulfe
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3%

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 32.55                  # 30.72 MHz
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift 25 MHz
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface, functional mode
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Every port in every mode: drive, load, and the test budget
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput and track latency from the workload run
[[goal]]
figure = "bench_symbol_cycles"
max = 6150

[[goal]]
figure = "bench_track_latency_cycles"
max = 26

# Outline at RTL freeze: 1,145.76 x 3,402.00 um, 53% at the floorplan
[[goal]]
figure = "die_area_um2"
max = 3897876
