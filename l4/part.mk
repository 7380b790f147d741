# Settings of the four-lane part for make PART=l4
# One grade (1.4 GHz), its own build folder, synthesis of the copy
# with the renamed top, and the layout settings of flow/config_l4.mk.

DESIGN      = neston_iqc_l4
override BUILD := $(BUILD_ROOT)/l4
FLOW_GRADE  = 1400
GRADES      = 1400
GRADE       = 1400
FLOW_CONFIG = flow/config_l4.mk
SDC         = constraints/neston_iqc.sdc
SYNTH_DIR   = $(BUILD)/synth
SYNTH_TOP   = $(DESIGN)
EST_LANES   = 4
RTL_FILES   = $(l4_rtl)

# Outline as fixed in flow/config_l4.mk, for the floorplan and final checks
export FLOW_CONFIG
export FROZEN_DIE_AREA  = 0 0 131.058 195.48
export FROZEN_CORE_AREA = 1.08 1.08 129.978 194.4

# The released part's feed phase puts the fourth VSS line outside this core
FEED_TEST_OFFSET = 7.5
