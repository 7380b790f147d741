# Simulator for the project's own runs (the sign-off bench runs in Verilator inside signoff)

SIM_EXE ?= poppy
simulate = $(SIM_EXE) sim -f $(1) -I tb $(foreach define,$(3),+define+$(define)) --top $(2) --timescale 1ns/1ps --cache $(BUILD)/sim/cache $(4)
