# Simulator for the project's own runs (the sign-off bench runs in Verilator inside signoff)

SIM_EXE ?= poppy
# Include folder of the bench, which runs on the patched ECO copy change
SIM_INC ?= tb
simulate = $(SIM_EXE) sim -f $(1) -I $(SIM_INC) $(foreach define,$(3),+define+$(define)) --top $(2) --timescale 1ns/1ps --cache $(BUILD)/sim/cache $(4)
