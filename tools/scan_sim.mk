# scan shift simulation of a netlist: cell models without their specify blocks, four states
# from X, file list, testbench top
scan_sim_run = $(POPPY) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)
