#!/usr/bin/env bash
# ==========================================================================
# unit_check.sh  Unit testbenches of single modules in the simulator
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/unit_check.sh run BENCH..." >&2
  echo "       scripts/unit_check.sh case PATCH BENCH" >&2
  exit 2
}

# Status 1 is kept for a bench that ran and failed. Anything that stops the
# script itself ends with status 2, so it can never pass for either.
trap 'echo "unit_check: could not run (line $LINENO)" >&2; exit 2' ERR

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
benches=("$@")

cd "$(dirname "$0")/.."
repo=$PWD

need_file() {
  if [ ! -f "$1" ]; then
    echo "unit_check: missing $1" >&2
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
[ -n "$macros" ] || { echo "unit_check: $design lists no macros" >&2; exit 2; }

kit_files=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $macros; do
  kit_files+=("$sram_models/$macro.v")
done
kit_files+=("$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")

for bench in "${benches[@]}"; do
  need_file "tb/$bench.sv"
done

build=$repo/build/unit_check/run
[ "$mode" = run ] || build=$repo/build/unit_check/case/${benches[0]}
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
    echo "unit_check: $patch_file does not apply to $design_folder" >&2
    exit 2
  fi
fi

python3 - "$source_root" "$design" "$mode" "$design_folder" > "$build/design_files.txt" <<'EOF'
import json, sys
root, path, mode, folder = sys.argv[1:]
for name in json.load(open(path))["files"]:
    if mode == "case":
        name = "rtl/" + name[len(folder) + 1:]
    print(f"{root}/{name}")
EOF

# Each bench sets its own timescale. The kit's models set `timescale
# 1ns/10ps, which would carry over to the RTL if they came first.
for bench in "${benches[@]}"; do
  {
    echo "+define+FUNCTIONAL"
    while read -r file; do
      need_file "$file"
      echo "$file"
    done < "$build/design_files.txt"
    echo "$repo/tb/$bench.sv"
    for file in "${kit_files[@]}"; do
      need_file "$file"
      echo "$file"
    done
  } > "$build/$bench.f"
done

# ==========================================================================
# Runs
# ==========================================================================

# Benches run side by side, two simulator threads each
jobs=${UNIT_CHECK_JOBS:-2}
threads=${SIM_THREADS:-2}
seconds=${UNIT_CHECK_SECONDS:-120}
export build seconds threads
start=$(date +%s)
printf '%s\n' "${benches[@]}" | xargs -d '\n' -n 1 -P "$jobs" sh -c \
  'SIM_THREADS=$threads timeout "$seconds" tools/simulate.sh "$0" "$build/$0.f" \
     > "$build/$0.log" 2>&1; echo $? > "$build/$0.status"'
wall=$(( $(date +%s) - start ))
echo "unit_check: $mode took $wall s of wall time"

# A bench passes when its last verdict line is UNIT PASS, the simulator
# ended with status 0 and no error was printed. It fails on UNIT FAIL or
# on an error line, a failed RTL assertion among them. Without a verdict
# line (a time-out or a compile error) it did not run.
verdict() {
  local log=$1 status=$2 last
  if [ "$status" = 124 ] || [ ! -f "$log" ]; then
    echo 2
    return
  fi
  last=$(grep -E '^UNIT (PASS|FAIL)$' "$log" | tail -1 || true)
  if [ -z "$last" ]; then
    echo 2
  elif [ "$last" = "UNIT FAIL" ] || grep -q -E '^ERROR:' "$log"; then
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
for bench in "${benches[@]}"; do
  log=$build/$bench.log
  status=$(cat "$build/$bench.status" 2>/dev/null || echo missing)
  result=$(verdict "$log" "$status")
  grep -E '^ERROR:|^checked|^UNIT' "$log" 2>/dev/null | head -12 || true
  case $result in
    0) passed=$((passed + 1)); echo "unit_check: PASS $bench" ;;
    1) failed=$((failed + 1)); echo "unit_check: FAIL $bench, see $log" ;;
    *) missing=$((missing + 1))
       tail -5 "$log" >&2 2>/dev/null || true
       echo "unit_check: $bench did not run (status $status), see $log" >&2 ;;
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
    echo "unit_check: ${benches[0]} rejected the RTL of $(basename "$patch_file"), as it must"
    exit 0
  fi
  echo "unit_check: ${benches[0]} passed the RTL of $(basename "$patch_file"), the check missed the fault" >&2
  exit 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] || exit 1
