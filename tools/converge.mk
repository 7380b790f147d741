# Simulator command of the convergence runs

# Runs go side by side, so each keeps its own cache and one simulation
# thread. The simulator still keeps a second thread of its own beside it.
# $(1) lists the sources, $(2) is the run's folder with its arguments in
# run.f.
SIM_EXE ?= poppy
simulate_converge = $(SIM_EXE) sim -f $(1) -f $(2)/run.f --top converge_tb --timescale 1ns/1ps \
	--cache $(2)/cache --threads 1 --build-threads 1
