# Commands of the flow's tools. The machine is shared, so thread counts are pinned: synthesis,
# equivalence and simulation take four here, and the layout and check scripts give -threads themselves.

# SYNTHESIS
SYNTH_THREADS := 4
SYNTH = tools/synth.sh threads=$(SYNTH_THREADS) layout=flat
SYNTH_UNITS = tools/synth.sh threads=$(SYNTH_THREADS) layout=units
LINT = tools/lint.sh

# EQUIVALENCE
EQUIV_THREADS := 4
EQUIV = tools/equiv.sh threads=$(EQUIV_THREADS)

# PLACE AND ROUTE
PNR = laypnr -no_splash

# SIMULATION
SIM_THREADS := 4
SIM = poppy sim --threads $(SIM_THREADS)
# One testbench run with a value dump of the whole design: add vcd=FILE, as tools/sim_bench.sh takes it.
SIM_TRACE = tools/sim_bench.sh threads=$(SIM_THREADS)

# OPEN TOOLS
OPENROAD = openroad -no_splash
STA = sta -no_splash
KLAYOUT = klayout
SIGNOFF = signoff
