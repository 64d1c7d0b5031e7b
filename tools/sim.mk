# Simulator of the scan shift, four-state and power window runs
# tests/checks.mk and signoff/checks/checks.mk name the benches and inputs;
# tools/sim.sh runs them.

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM := tools/sim.sh
export SIM_TOOL SIM_THREADS
