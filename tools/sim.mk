# four-state simulation, compiled and run in one call
SIM_RUN = $(SIM) sim --threads 4

# gate-level runs take the cells' function only
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify
