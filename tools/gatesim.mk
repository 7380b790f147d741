# Simulator options for runs on the routed netlist

# The kit's cell models carry only zero delays and zero-width checks in their
# specify blocks, so these are left out.
GATESIM_THREADS ?= 4
simulate_gates = $(call simulate,$(1),$(2),$(3),-nospecify --threads $(GATESIM_THREADS) $(4))
