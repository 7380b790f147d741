# Sign-off settings that both speed grades share: macros, inserted scan,
# port drivers and the register port's reset budget, platform, corners,
# allowances and crossings. Included by signoff/neston_iqc.toml (1.4 GHz) and
# signoff/neston_iqc_1500.toml (1.5 GHz), which hold the modes, the files and
# the core reset's budget, since those follow the grade.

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

# The specification gives no budget for the resets, nor a port driver or load.
# The interface description sets them: each reset keeps half its clock's period
# outside the block, and every port faces a BUFx2 with 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

# In shift, scan_en is free, so shift also times the capture cycles, in which
# the functional inputs reach their registers. The interface description
# (Port timing) gives them the scan ports' budget there: half the shift
# period outside, each on its own clock.
[[timing.port]]
name = "bin_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

# seven-layer platform, derived from the kit at build time
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

# The register fields are at most 4 bits wide, and the interface ignores the
# rest of a written word.
[[allow]]
what = "unread_input"
names = ["csr_wdata"]
reason = "bits 31 to 4 of a write reach no register: every field is at most 4 bits wide, and wider bits are ignored as the interface states"

# Crossings: four-phase handshakes of levels through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_req", "u_cdc_config.config_ack", "u_csr.access_req", "u_cdc_access.access_ack", "u_coef_store.fill_busy"]
reason = "request and acknowledge levels of the configuration and access transfers, and the core's ready level, each through an iqc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_enable", "u_csr.config_freeze", "u_csr.config_window", "u_csr.config_step"]
to = ["u_cdc_config.cfg_enable", "u_cdc_config.cfg_freeze", "u_cdc_config.cfg_window", "u_cdc_config.cfg_step"]
reason = "the configuration bus is held from before the request rises until the acknowledge returns, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.access_addr", "u_csr.access_write", "u_csr.access_clear"]
reason = "the access address, write flag and clear are held while the request is raised, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_access.access_rdata"]
to = ["u_csr.csr_rdata"]
reason = "the read data is held from before the acknowledge rises until the request falls, and the register side takes it on the synchronized acknowledge"
