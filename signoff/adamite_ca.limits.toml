# Adamite-CA: limits of the specification, for the flat block adamite_ca.
kind = "block"
kit = "asap7"
cells = 170000                      # ceiling: twice the planned 85,000 placed cells

[limits]
# Static drop per rail, measured from the block's own M9 pins. The requirements
# give 3% per rail at the cells and share it between the levels, since their
# drops add: the block takes 2% and leaves 1% to the top level's grid.
ir_drop_pct = 2

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
corner = "SS"
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x64 = 0.8, fakeregfile_128x64 = 0.4 }   # every data macro counted as active

# Clocks: one functional clock, scan shift on the same port
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.023]

# Port budgets, functional mode
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rs_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Port budgets, scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Latency bounds, measured cycle-exact by the bench
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_snoop_response_cycles"
max = 7

[[goal]]
figure = "bench_snoop_data_cycles"
max = 9

# Sustained miss bandwidth against entries per 128-cycle round trip
[[goal]]
figure = "miss_bandwidth_ratio"
value = "bench_miss_lines * 128 / (bench_miss_cycles * bench_tracker_entries)"
min = 0.94

# Throughput: a stream of ring hits to different sets moves one line every
# two cycles on the read data, and a stream of peer snoops to different sets
# that miss gets one lookup every cycle
[[goal]]
figure = "bench_hit_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_lookup_interval_cycles"
max = 1.0

# A stream of ring writebacks that hit moves one line every two cycles on the
# write data, and the link's received data one line every three cycles, a
# header flit and two data flits at one flit per cycle
[[goal]]
figure = "bench_write_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_link_rx_line_interval_cycles"
max = 3.0

# Outline frozen with the RTL: synthesized cells and macros at 56% starting
# utilization, core 1.4:1 (473.85 x 338.58 um) inside a die of 478.17 x 342.90 um
[[goal]]
figure = "die_area_um2"
max = 163965
