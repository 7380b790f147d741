# sign-off configuration of neston_iqc_l4, the four-lane part, at 1.4 GHz. The
# design is the patched copy with its renamed top that make writes into the
# build folder (make l4-src); the netlist and layout are the derivative's own.
include = ["signoff/neston_iqc_l4.limits.toml", "flow/power_sources_l4.toml", "signoff/neston_iqc.common.toml"]
design = "$build/l4/src/design_l4.json"
patience = 3

# build folder of the flow (make BUILD=...)
[vars]
build = "build"

[files]
synth = "$build/l4/synth/neston_iqc_l4.v"
def = "$build/l4/flow/results/asap7/neston_iqc_l4/base/6_final.def"
gds = "$build/l4/flow/results/asap7/neston_iqc_l4/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neston_iqc.sdc"]
vars = { SPEED_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/neston_iqc.sdc"]
vars = { SPEED_GRADE = "1400" }

# The core reset comes from a register on core_clk and keeps half the
# period outside the block.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.357]

# Outline of the part, derived from 61% utilization of its first synthesis
# at an aspect ratio of 1.5 with the released part's margin (neston-iqc
# floorplan, Outline, Four-lane part): die 131.058 x 195.48 um
[[goal]]
figure = "die_area_um2"
min = 25619
max = 25620
