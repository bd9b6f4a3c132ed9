# simulator commands of the testbench, four states
BENCH_SIM ?= poppy sim
BENCH_SIM_FLAGS ?= --top pme_tb --seed 1
BENCH_SIM_RANDOM_START ?= --two-state=random:1 --two-state-module pme
