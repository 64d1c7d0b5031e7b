# Simulator of the scan shift and four-state checks
# tests/checks.mk names the benches and inputs; tools/sim.sh runs them.

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM := tools/sim.sh
export SIM_TOOL SIM_THREADS
