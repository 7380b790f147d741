# sign-off configuration of neston_iqc release 1.2: the STATUS update count,
# a functional ECO on the release 1.1 layout. The design is the patched copy
# that make writes into the build folder (make eco-src), the netlist its
# synthesis, and the layout the ECO stage's (make eco).
include = ["signoff/neston_iqc.limits.toml", "flow/power_sources.toml", "signoff/neston_iqc.common.toml"]
design = "$build/eco/src/design.json"
patience = 3

# build folder of the flow (make BUILD=...)
[vars]
build = "build"

[files]
synth = "$build/eco/synth/neston_iqc.v"
def = "$build/flow/results/asap7/neston_iqc/eco/6_final.def"
gds = "$build/flow/results/asap7/neston_iqc/eco/6_final.gds"

# The release 1.1 layout, as make rebuilds it, is the ECO's start. Its pins,
# their order, the outline, the placement of every cell and the clock tree
# stay. The ECO adds cells; the only clock sinks it adds are the 16 update
# count registers, on existing leaves.
[frozen]
start = "$build/flow/results/asap7/neston_iqc/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cdc_access.update_count*"]
reason = "u_cdc_access.update_count[15:0] are the registers that the ECO adds (STATUS[31:16]); they are new sinks of the core_clk tree, each on the leaf of its nearest register of the ungated domain"
