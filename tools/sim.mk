# simulator commands of the testbench, four states
BENCH_SIM ?= poppy sim
BENCH_SIM_FLAGS ?= --top pme_tb --seed 1
BENCH_SIM_RANDOM_START ?= --two-state=random:1 --two-state-module pme

# own checks in four states; the scripts fill in {top} and {files}
CHECK_SIM_GATES ?= poppy sim -nospecify --threads 4 --top {top} -f {files}
CHECK_SIM_RTL ?= poppy sim --threads 4 --top {top} -f {files}

# memory BIST on the routed netlists; the script fills in {top} and {files}
GATE_BIST_SIM ?= poppy sim -nospecify --threads 4 --top {top} -f {files}
