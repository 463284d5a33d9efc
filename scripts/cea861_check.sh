#!/usr/bin/env bash
# ==========================================================================
# cea861_check.sh  CEA-861 1080p60 raster simulation against the model
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/cea861_check.sh run" >&2
  echo "       scripts/cea861_check.sh case PROGRAM_FILE" >&2
  exit 2
}

# Status 1 is kept for a check that ran and failed. Anything that stops
# the script itself ends with status 2, so it can never pass for either.
trap 'echo "cea861_check: could not run (line $LINENO)" >&2; exit 2' ERR

[ $# -ge 1 ] || usage
mode=$1
program_file=
case $mode in
  run)  [ $# -eq 1 ] || usage ;;
  case) [ $# -eq 2 ] || usage
        program_file=$(realpath -m "$2") ;;
  *)    usage ;;
esac

cd "$(dirname "$0")/.."
repo=$PWD

need_file() {
  if [ ! -f "$1" ]; then
    echo "cea861_check: missing $1" >&2
    exit 2
  fi
}

# ==========================================================================
# Files
# ==========================================================================

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

design=${DESIGN:-design.json}
need_file "$design"
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
[ -n "$macros" ] || { echo "cea861_check: $design lists no macros" >&2; exit 2; }

kit_files=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $macros; do
  kit_files+=("$sram_models/$macro.v")
done
kit_files+=("$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")

# the bench's parts without its own top
bench_files=$(python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.endswith("/frc_tb.sv")))' "$design")
design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

build=$repo/build/cea861_check/$mode
rm -rf "$build"
mkdir -p "$build"
list=$build/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for file in "${kit_files[@]}" $design_files $bench_files tb/frc_cea861_check.sv; do
    need_file "$file"
    echo "$file"
  done
} > "$list"

# ==========================================================================
# Run
# ==========================================================================

raster=tests/cases/cea861/raster.txt
need_file "$raster"
plusargs=("+raster=$raster")
if [ "$mode" = case ]; then
  need_file "$program_file"
  plusargs+=("+program=$program_file")
fi

log=$build/sim.log
seconds=${CEA861_CHECK_SECONDS:-900}
status=0
start=$(date +%s)
SIM_TOP=frc_cea861_check SIM_THREADS=${SIM_THREADS:-4} \
  timeout "$seconds" tools/simulate_bench.sh "$list" "${plusargs[@]}" > "$log" 2>&1 || status=$?
wall=$(( $(date +%s) - start ))

grep -E '^FIGURE|ERROR:|^CEA861' "$log" | head -40 || true
echo "cea861_check: $mode took $wall s of wall time"

# A run passes on CEA861 PASS with no error before it. It is rejected on
# a verdict of FAIL or an error line. Anything else did not run.
if [ $status -eq 124 ]; then
  echo "cea861_check: $mode timed out after $seconds s, see $log" >&2
  exit 2
fi
if grep -q '^CEA861 NOT RUN' "$log"; then
  echo "cea861_check: $mode could not run, see $log" >&2
  exit 2
fi
if grep -q -E '^CEA861 FAIL|^BENCH FAIL|ERROR:|Assertion failed|%Error' "$log"; then
  verdict=1
elif [ $status -eq 0 ] && [ "$(grep -E '^CEA861 (PASS|FAIL)' "$log" | tail -1)" = "CEA861 PASS" ]; then
  verdict=0
else
  tail -20 "$log" >&2
  echo "cea861_check: $mode ended with status $status and no verdict, see $log" >&2
  exit 2
fi

# ==========================================================================
# Verdict
# ==========================================================================

if [ "$mode" = case ]; then
  if [ $verdict -eq 1 ]; then
    echo "cea861_check: raster of $(basename "$program_file") rejected, as it must be"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "cea861_check: raster of $(basename "$program_file") passed, the check missed the fault" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $verdict -eq 0 ]; then
  echo "cea861_check: PASS"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "cea861_check: FAIL, see $log"
echo "0 passed, 1 failed"
exit 1
