# Synthesis of the fix's logic onto the spare gates alone
# $(1) working folder, $(2) the module (fix_cone), $(3) the folder of the
# spare gates' libraries, $(4) the mapped netlist. The log is map.log in the
# working folder.
FIX_MAP_EXE ?= gatesyn
map_onto_spares = libs=$$(for lib in $(abspath $(3))/*.lib; do printf -- '--lib %s ' $$lib; done) && \
	(cd $(1) && $(FIX_MAP_EXE) --top fix_cone $$libs -o $(abspath $(4)) $(abspath $(2))) > $(1)/map.log 2>&1 || \
	{ tail -5 $(1)/map.log; exit 1; }
