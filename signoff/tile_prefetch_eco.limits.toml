# The kit update is taken by ECO on the frozen design's routed database and
# held to the frozen design's targets. The updated kit's wire capacitance and
# usable cells come from the project's own corner and flow settings.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 instances; synthesis gave 73,490 at
# TRACKER_ENTRIES = 36, within 1.5 times this setting
cells = 100000

[timing]
# crossings between gpu_clk and fabric_clk, bounded by one gpu_clk period
max_delay_ns = 1.176

[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# command stream, north edge, distant front end
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# loader port, east edge, adjacent
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# AXI4 read master, south edge, on fabric_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# resets, scan and clock ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at the slow corner, with the specification's macro power
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 1.5, fakeregfile_64x64 = 1.5, fakeram7_64x28 = 0.8 }

# sustained fill bandwidth of the workload run, in MB/s
[[goal]]
figure = "bench_fill_mbytes_per_s"
min = 6800

# loader hit latency, port to port, in gpu_clk cycles
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# loader responses per 100 gpu_clk cycles in a burst of hits
[[goal]]
figure = "bench_min_hit_burst_rate_pct"
min = 100

# outline fixed at RTL freeze: the portrait 3:2 core of 172.368 x 258.660 um
# that gives 52% utilization, in a 176.688 x 262.980 um die
[[goal]]
figure = "die_area_um2"
min = 46460
max = 46470

[[goal]]
figure = "die_width_um"
min = 176.68
max = 176.70

[[goal]]
figure = "die_height_um"
min = 262.97
max = 262.99
