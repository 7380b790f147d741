# neston-iqc four-lane derivative (EST_LANES = 4) at 1.4 GHz, from the specification's targets
kind = "block"
kit = "asap7"

# planned size at four lanes is about 76,000 synthesized cells; this is a ceiling
cells = 152000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the static drop
[power]
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeregfile_64x64 = 3.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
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

# bin ports, 65% of the period used outside the block
[[timing.port]]
name = "bin_in_*"
modes = ["func"]
input_ns = [0.0, 0.464]

[[timing.port]]
name = "bin_out_*"
modes = ["func"]
output_ns = [0.0, 0.464]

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

# coefficient feedback at four lanes: FIGURE update_blocks, block n + 2 as in the released part
[[goal]]
figure = "bench_max_update_blocks"
max = 2

# outline of the part, fixed from 61% utilization of its own first synthesis
# at 1.5:1 with the released part's 1.08 um margin: die 131.058 x 195.480 um
[[goal]]
figure = "die_area_um2"
min = 25619
max = 25620
