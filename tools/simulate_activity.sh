#!/usr/bin/env bash
# ==========================================================================
# simulate_activity.sh  Testbench run on a netlist with net activity
# ==========================================================================

set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/simulate_activity.sh FILE_LIST ACTIVITY FROM_NS TO_NS [+PLUSARG...]" >&2
  echo "       FROM_NS and TO_NS are - for the whole run" >&2
  exit 2
fi

if ! command -v poppy > /dev/null; then
  echo "simulate_activity.sh: poppy not found" >&2
  exit 127
fi

list=$1
activity=$2
from_ns=$3
to_ns=$4
shift 4

# Window in simulator ticks of 1 ps. The run stops at the window's end, so
# the file holds exactly the window.
window=()
if [ "$from_ns" != - ]; then
  window+=(--activity-from "$((from_ns * 1000))")
fi
if [ "$to_ns" != - ]; then
  window+=(-timeout "$((to_ns * 1000))")
fi

# Registers start at zero, as in the sign-off bench
threads=${SIM_THREADS:-1}
exec poppy sim -f "$list" --top frc_tb --seed 1 --timescale 1ns/1ps --x-initial 0 -nospecify \
  --threads "$threads" --build-threads "$threads" \
  --activity "$activity" --activity-scope frc_tb.dut "${window[@]}" "$@"
