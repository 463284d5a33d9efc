#!/usr/bin/env bash
# ==========================================================================
# capture_check.sh  Capture measurement cases in the team's simulator
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/capture_check.sh run CASE..." >&2
  echo "       scripts/capture_check.sh case PATCH CASE" >&2
  exit 2
}

# Status 1 is kept for a case that ran and failed. Anything that stops the
# script itself ends with status 2, so it can never pass for either.
trap 'echo "capture_check: could not run (line $LINENO)" >&2; exit 2' ERR

[ $# -ge 2 ] || usage
mode=$1
shift
patch_file=
case $mode in
  run)  ;;
  case) [ $# -eq 2 ] || usage
        patch_file=$(realpath -m "$1")
        shift ;;
  *)    usage ;;
esac
cases=("$@")

cd "$(dirname "$0")/.."
repo=$PWD

need_file() {
  if [ ! -f "$1" ]; then
    echo "capture_check: missing $1" >&2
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
[ -n "$macros" ] || { echo "capture_check: $design lists no macros" >&2; exit 2; }

kit_files=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $macros; do
  kit_files+=("$sram_models/$macro.v")
done
kit_files+=("$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")

build=$repo/build/capture_check/run
[ "$mode" = run ] || build=$repo/build/capture_check/case/${cases[0]}
rm -rf "$build"
mkdir -p "$build"

# A patched case runs on a copy of the design's RTL folder, placed as rtl/
# for the patch, so the files under test never change
design_folder=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$design")
source_root=$repo
if [ "$mode" = case ]; then
  need_file "$patch_file"
  source_root=$build/source
  mkdir -p "$source_root"
  cp -r "$design_folder" "$source_root/rtl"
  if ! patch --quiet --batch --forward -p1 -d "$source_root" < "$patch_file"; then
    echo "capture_check: $patch_file does not apply to $design_folder" >&2
    exit 2
  fi
fi

python3 - "$source_root" "$design" "$mode" "$design_folder" > "$build/design_files.txt" <<'EOF'
import json, sys
root, path, mode, folder = sys.argv[1:]
design = json.load(open(path))
for name in design["files"]:
    if mode == "case":
        name = "rtl/" + name[len(folder) + 1:]
    print(f"{root}/{name}")
for name in design["bench"]["files"]:
    if not name.endswith("/frc_tb.sv"):
        print(name)
EOF

# The kit's models set `timescale 1ns/10ps, which would carry over to the
# bench if they came first, so they go last
list=$build/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  while read -r file; do
    need_file "$file"
    echo "$file"
  done < "$build/design_files.txt"
  need_file tb/frc_capture_check.sv
  echo tb/frc_capture_check.sv
  for file in "${kit_files[@]}"; do
    need_file "$file"
    echo "$file"
  done
} > "$list"
need_file tests/cases/offsets/case.txt

# ==========================================================================
# Runs
# ==========================================================================

# Cases run side by side, two simulator threads each
jobs=${CAPTURE_CHECK_JOBS:-2}
threads=${SIM_THREADS:-2}
seconds=${CAPTURE_CHECK_SECONDS:-600}
export list build seconds threads
start=$(date +%s)
printf '%s\n' "${cases[@]}" | xargs -d '\n' -n 1 -P "$jobs" sh -c \
  'SIM_TOP=frc_capture_check SIM_THREADS=$threads timeout "$seconds" tools/simulate_bench.sh "$list" "+test=$0" \
     > "$build/$0.log" 2>&1; echo $? > "$build/$0.status"'
wall=$(( $(date +%s) - start ))
echo "capture_check: $mode took $wall s of wall time"

# A case passes on CAPTURE PASS with no error before it, and fails on a
# verdict of FAIL, an error line or a failed assertion. Anything else,
# such as a time-out, a compile error or a missing input, did not run.
verdict() {
  local log=$1 status=$2
  if [ "$status" = 124 ] || [ ! -f "$log" ] || grep -q -E '^CAPTURE NOT RUN|ERROR: cannot open' "$log"; then
    echo 2
  elif ! grep -q -E '^CAPTURE (PASS|FAIL)|^BENCH FAIL|Assertion failed' "$log"; then
    echo 2
  elif grep -q -E '^CAPTURE FAIL|^BENCH FAIL|ERROR:|Assertion failed|%Error' "$log"; then
    echo 1
  elif [ "$status" = 0 ]; then
    echo 0
  else
    echo 2
  fi
}

passed=0
failed=0
missing=0
for name in "${cases[@]}"; do
  log=$build/$name.log
  status=$(cat "$build/$name.status" 2>/dev/null || echo missing)
  result=$(verdict "$log" "$status")
  grep -E 'ERROR:|Assertion failed|^CAPTURE' "$log" 2>/dev/null | head -12 || true
  case $result in
    0) passed=$((passed + 1)); echo "capture_check: PASS $name" ;;
    1) failed=$((failed + 1)); echo "capture_check: FAIL $name, see $log" ;;
    *) missing=$((missing + 1))
       tail -5 "$log" >&2 2>/dev/null || true
       echo "capture_check: $name did not run (status $status), see $log" >&2 ;;
  esac
done

# ==========================================================================
# Verdict
# ==========================================================================

if [ $missing -gt 0 ]; then
  exit 2
fi

if [ "$mode" = case ]; then
  if [ $failed -gt 0 ]; then
    echo "capture_check: ${cases[0]} rejected the RTL of $(basename "$patch_file"), as it must"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "capture_check: ${cases[0]} passed the RTL of $(basename "$patch_file"), the check missed the fault" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] || exit 1
