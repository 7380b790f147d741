# Simulator for the project's own runs (the sign-off bench runs in Verilator inside signoff)

SIM_EXE ?= poppy
SIM_INC ?= tb
simulate = $(SIM_EXE) sim -f $(1) -I $(SIM_INC) $(foreach define,$(3),+define+$(define)) --top $(2) --timescale 1ns/1ps --cache $(BUILD)/sim/cache $(4)

# Long runs (the update count's wrap)
include tools/long_sim.mk
