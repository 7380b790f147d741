# sign-off configuration of neston_iqc
include = "signoff/neston_iqc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/neston_iqc.v"
def = "build/flow/results/asap7/neston_iqc/base/6_final.def"
gds = "build/flow/results/asap7/neston_iqc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neston_iqc.sdc"]
vars = { IQC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/neston_iqc.sdc"]
vars = { IQC_MODE = "shift" }

# own simulation models: the kit's regfile models OR the write data into the array
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
