# =============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# =============================================================================

SYNTH_TOOL    = gatesyn
LAYOUT_TOOL   = /usr/local/bin/laypnr
SIM_TOOL      = poppy
EQUIV_TOOL    = eqcheck

# Synthesis: the script reads its settings from the environment.
SYNTH_THREADS = 8
SYNTH_EFFORT  = high
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl

# Layout: the flow runs the layout tool in place of openroad. The layout
# tool's own seed is pinned, so runs repeat at a fixed thread count.
LAYOUT_VARS   = OPENROAD_EXE=$(LAYOUT_TOOL) PNR_SEED=1
LAYOUT_CMD    = $(LAYOUT_TOOL) -no_init -threads 8 -exit

# Simulation: four states, from X, with cell timing off
XSIM_THREADS  = 4
XSIM_CMD      = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS) --seed 1

# Bench build for the bench's own bad-input cases: the simulator's
# Verilator-compatible front end, from random initial values
BENCH_THREADS   = 4
BENCH_BUILD_CMD = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -j $(BENCH_THREADS) --x-initial unique --x-assign unique -DFUNCTIONAL
