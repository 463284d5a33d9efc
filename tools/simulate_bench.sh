#!/usr/bin/env bash
# ==========================================================================
# simulate_bench.sh  One testbench run in the simulator
# ==========================================================================

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: tools/simulate_bench.sh FILE_LIST [+PLUSARG...]" >&2
  exit 2
fi

if ! command -v poppy > /dev/null; then
  echo "simulate_bench.sh: poppy not found" >&2
  exit 127
fi

list=$1
shift

# Registers start at zero, as in the sign-off bench. From unknown values the
# capture measurement toggle, which only a capture reset clears, stays
# unknown in a run that never pulses cap_rst_n (overspeed), and the
# controller never sees a frame.
threads=${SIM_THREADS:-1}
top=${SIM_TOP:-frc_tb}
exec poppy sim -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps --x-initial 0 \
  --threads "$threads" --build-threads "$threads" "$@"
