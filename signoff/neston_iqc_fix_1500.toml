# sign-off configuration of release 1.4.1 at the 1.5 GHz grade: the STATUS bad
# block count, a metal-only fix on release 1.4's spare cells. The design is
# the patched copy that make writes into the build folder (make eco-src),
# the netlist its synthesis, and the layout the fix stage's (make eco).
include = ["signoff/neston_iqc_1500.limits.toml", "flow/power_sources.toml", "signoff/neston_iqc.common.toml"]
design = "$build/eco/src/design_1500.json"
patience = 3

# build folder of the flow (make BUILD=...)
[vars]
build = "build"

[files]
synth = "$build/eco/synth/neston_iqc.v"
def = "$build/flow/results/asap7/neston_iqc/fix/6_final.def"
gds = "$build/flow/results/asap7/neston_iqc/fix/6_final.gds"

# Release 1.4's layout, as make rebuilds it, is the fix's start. Every
# base-layer shape, the pins, their order, the outline and the clock tree
# stay, and so do the upper masks (M6, M7 and the vias V5 and V6 to them).
[frozen]
start = "$build/flow/results/asap7/neston_iqc/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]
reason = "a metal-only fix: the count is built from release 1.4's spare cells and routed on M2 to M5"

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
