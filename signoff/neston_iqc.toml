# sign-off configuration of neston_iqc: release 1.1, the layout of the
# frozen RTL (the ECO of release 1.2 has signoff/neston_iqc_eco.toml)
include = ["signoff/neston_iqc.limits.toml", "flow/power_sources.toml", "signoff/neston_iqc.common.toml"]
design = "design.json"
patience = 3

# build folder of the flow (make BUILD=...), for trial layouts
[vars]
build = "build"

[files]
synth = "$build/synth/neston_iqc.v"
def = "$build/flow/results/asap7/neston_iqc/base/6_final.def"
gds = "$build/flow/results/asap7/neston_iqc/base/6_final.gds"
