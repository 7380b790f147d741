# Place-and-route tool of the flow and the layout scripts

LAYOUT_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYOUT_EXE)
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# laypnr neither reads OpenROAD databases nor draws, so pictures are drawn
# by openroad from the DEF of a stage.
PICTURE_EXE ?= openroad
