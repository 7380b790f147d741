# sign-off configuration of neston_iqc at the 1.5 GHz grade (the 144 GS/s part). Both grades judge
# the same netlist, layout and GDS; the constraints take the grade from
# SPEED_GRADE.
include = ["signoff/neston_iqc_1500.limits.toml", "flow/power_sources.toml", "signoff/neston_iqc.common.toml"]
design = "design_1500.json"
patience = 3

# build folder of the flow (make BUILD=...), for trial layouts
[vars]
build = "build"

[files]
synth = "$build/synth/neston_iqc.v"
def = "$build/flow/results/asap7/neston_iqc/base/6_final.def"
gds = "$build/flow/results/asap7/neston_iqc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neston_iqc.sdc"]
vars = { SPEED_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/neston_iqc.sdc"]
vars = { SPEED_GRADE = "1500" }

# The core reset comes from a register on core_clk and keeps half the grade's
# period outside the block.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.333]
