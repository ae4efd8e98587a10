# Runs of the testbench on the simulator outside sign-off, as tools/sim_bench.sh takes them.
SIM_BENCH = tools/sim_bench.sh threads=$(SIM_THREADS)
