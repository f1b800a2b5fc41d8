# simulation
SIM_THREADS = 2

# four-state run of a bench from sources; $(1) top, $(2) files and plusargs
sim_cmd = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(1) $(2)

# netlists start from X with the kit's cell models, which run without their
# timing checks and path delays
sim_netlist_cmd = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(1) $(2)
