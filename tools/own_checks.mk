# Simulator command lines of the project's own sign-off checks
# $(1): file list, $(2): top module, $(3): plusargs

# RTL in four states, every register starting unknown
RTL_SIMULATION = poppy sim -f $(1) -DFUNCTIONAL --timescale 1ns/1ps --top $(2) \
	--threads $(OWN_THREADS) --seed 1 $(3)

# Netlist on the kit's cell models, without their timing paths
NETLIST_SIMULATION = poppy sim -f $(1) -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top $(2) \
	--threads $(OWN_THREADS) --seed 1 $(3)
