# neston-iqc limits of the 1.5 GHz grade (144 GS/s ADC), on the outline of the 1.4 GHz part
kind = "block"
kit = "asap7"

# planned size is about 85,000 instances; this is a ceiling
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the static drop, the specification's figures scaled from 1.4 to 1.5 GHz
[power]
macro_mw.fakeregfile_32x46 = 2.15
macro_mw.fakeregfile_64x64 = 3.22

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# bin ports, 65% of the 666 ps period used outside the block
[[timing.port]]
name = "bin_in_*"
modes = ["func"]
input_ns = [0.0, 0.433]

[[timing.port]]
name = "bin_out_*"
modes = ["func"]
output_ns = [0.0, 0.433]

# register port on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput: FIGURE bins_per_cycle from the sustained workload
[[goal]]
figure = "bench_bins_per_cycle"
min = 16

# bin-in to bin-out latency: FIGURE latency_cycles, the released part's 48 cycles
[[goal]]
figure = "bench_max_latency_cycles"
min = 48
max = 48

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# coefficient feedback at 8 lanes: FIGURE update_blocks, the released part's 2 blocks
[[goal]]
figure = "bench_max_update_blocks"
max = 2

# outline fixed at RTL freeze: die 141.405 x 211.028 um from 61% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 29840
max = 29841
