# Biebrza-DMS sign-off limits, from the specification's targets.
# Timing at SS 0.63 V 100 C with 5% OCV; hold also at FF.

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[timing]
max_fanout = 32

# functional clocks
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on the same clock ports
[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# raw stream, sensor front end abutting west
[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# RGB stream, tone block abutting east
[[timing.port]]
name = "rgb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# statistics return bus, south to north on fab_clk
[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# synchronous resets, one per clock
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at SS, with the specification's macro powers
[power]
corner = "SS"
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

# throughput: cycles per 512-pixel output line with a 16-cycle input gap
[[goal]]
figure = "bench_line_cycles"
max = 528

# latency: four lines plus one per cleanup pass plus 56 cycles, at 528 cycles a line
[[goal]]
figure = "latency_margin_cycles"
value = "(4 + bench_cleanup_passes) * 528 + 56 - bench_latency_cycles"
min = 0

# outline, fixed at RTL freeze: 54% utilization of the placed design (about
# 30,400 um2 of cells, taps and SRAMs) on a core about 3:2, long side east-west
[[goal]]
figure = "die_area_um2"
min = 57600
max = 60000

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.40
max = 1.60
