# Place-and-route tool of the flow and the layout scripts

LAYOUT_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYOUT_EXE)
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# laypnr neither reads OpenROAD databases nor draws, so pictures are drawn
# by openroad from the DEF of a stage.
PICTURE_EXE ?= openroad

# laypnr's own tree builder options, which CTS_ARGS in the settings takes in.
# The macros' negative clock latency is built as skew, and no other skew is
# spent on purpose, which also keeps the tree through timing repair.
export CTS_TOOL_ARGS = -latency_as_skew -max_skew 0
