# Simulator command lines of the project's own sign-off checks
# $(1): file list, $(2): top module, $(3): plusargs

# RTL in four states, every register starting unknown
RTL_SIMULATION = poppy sim -f $(1) -DFUNCTIONAL --timescale 1ns/1ps --top $(2) \
	--threads $(OWN_THREADS) --seed 1 $(3)

# Netlist on the kit's cell models, without their timing paths
NETLIST_SIMULATION = poppy sim -f $(1) -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top $(2) \
	--threads $(OWN_THREADS) --seed 1 $(3)

# RTL from a random start of every register under module $(4), as the bench's reset runs begin
RTL_SIMULATION_RANDOM = poppy sim -f $(1) -DFUNCTIONAL --timescale 1ns/1ps --top $(2) \
	--threads $(OWN_THREADS) --seed 1 --two-state=random:1 --two-state-module $(4) $(3)
