#!/usr/bin/env bash
# ==========================================================================
# simulate.sh  Four-state simulation of a file list
# ==========================================================================

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/simulate.sh TOP FILE_LIST" >&2
  exit 2
fi

if ! command -v poppy > /dev/null; then
  echo "simulate.sh: poppy not found" >&2
  exit 127
fi

# Registers start unknown and no two-state option is given, because the
# checks that use this script look for unknown values.
threads=${SIM_THREADS:-2}
exec poppy sim -f "$2" --top "$1" --seed 1 --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads"
