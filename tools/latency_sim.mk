# superblock latency simulation at the egress macros' write ports: four states, file list,
# testbench top, seed; the seed also picks the bench's stimulus
latency_sim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) +seed=$(3)
