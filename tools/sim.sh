#!/bin/bash
# Simulator hook of the checks: sim.sh rtl|gates TOP LOG FILE... [+PLUSARG...]
# A netlist run reads the cell libraries in SIM_CELLS and leaves their timing
# out. The exit status is the simulator's, which is 1 on $error, $fatal or a
# failed assertion. $dumpfile and $dumpvars write a VCD, with every cell's
# ports in a scope of their own.

set -u
mode=$1
top=$2
log=$3
shift 3

options=(sim --top "$top" --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}")
case $mode in
  rtl) ;;
  gates)
    options+=(-nospecify)
    for library in ${SIM_CELLS:?no cell libraries}; do
      options+=(-v "$library")
    done
    ;;
  *)
    echo "sim.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac

mkdir -p "$(dirname "$log")"
"${SIM_TOOL:-poppy}" "${options[@]}" "$@" > "$log" 2>&1
