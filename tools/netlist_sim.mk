NETLIST_SIM_THREADS ?= 4

# gate-level simulation
# The cells' specify blocks are left out, so every cell has zero delay and no
# timing check. Arguments: file list, top module, plusargs.
netlist_sim = $(SIM) -nospecify --threads $(NETLIST_SIM_THREADS) -f $(1) --top $(2) $(3)

# RTL and netlist benches of the project's own checks, with their specify
# blocks. Arguments: file list, top module, more files.
SIM_THREADS ?= 2
sim_list = $(SIM) --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)
