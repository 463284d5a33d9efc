#!/usr/bin/env bash
# ==========================================================================
# bench_sim.sh  Testbench runs in the team's simulator
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/bench_sim.sh rtl [RUN...]" >&2
  echo "       scripts/bench_sim.sh case PATCH RUN" >&2
  exit 2
}

# Status 1 is kept for runs that ran and failed. Anything that stops the
# script itself ends with status 2, so it can never pass for either.
trap 'echo "bench_sim: could not run (line $LINENO)" >&2; exit 2' ERR

[ $# -ge 1 ] || usage
mode=$1
shift
patch_file=
case $mode in
  rtl)  ;;
  case) [ $# -eq 2 ] || usage
        patch_file=$(realpath -m "$1")
        shift ;;
  *)    usage ;;
esac
wanted=("$@")

cd "$(dirname "$0")/.."
repo=$PWD

need_file() {
  if [ ! -f "$1" ]; then
    echo "bench_sim: missing $1" >&2
    exit 2
  fi
}

# ==========================================================================
# Files
# ==========================================================================

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# rtl/ holds the newest release, which design.json names
design=${DESIGN:-design.json}
need_file "$design"
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
[ -n "$macros" ] || { echo "bench_sim: $design lists no macros" >&2; exit 2; }

kit_files=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $macros; do
  kit_files+=("$sram_models/$macro.v")
done
kit_files+=("$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")

# A patched case runs on a copy of the design's RTL folder, placed as rtl/
# for the patch, so the files under test never change
design_folder=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$design")
source_root=$repo
build=$repo/build/bench_sim/$mode
rm -rf "$build"
mkdir -p "$build"
if [ "$mode" = case ]; then
  need_file "$patch_file"
  source_root=$build/source
  mkdir -p "$source_root"
  cp -r "$design_folder" "$source_root/rtl"
  patch --quiet --batch --forward -p1 -d "$source_root" < "$patch_file"
fi

list=$build/files.f
python3 - "$source_root" "$design" "$mode" "$design_folder" > "$build/design_files.txt" <<'EOF'
import json, sys
root, path, mode, folder = sys.argv[1:]
design = json.load(open(path))
for name in design["files"]:
    if mode == "case":
        name = "rtl/" + name[len(folder) + 1:]
    print(f"{root}/{name}")
for name in design["bench"]["files"]:
    print(f"{name}")
EOF

# The kit's cell models set `timescale 1ns/10ps, which carries over to every
# file listed after them. They go last, so that the bench keeps the 1 ps
# precision of its own timescale. Listed first, they made a core half period
# of 3.367 ns run as 3.37 ns.
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  while read -r file; do
    need_file "$file"
    echo "$file"
  done < "$build/design_files.txt"
  for file in "${kit_files[@]}"; do
    need_file "$file"
    echo "$file"
  done
} > "$list"

# ==========================================================================
# Runs
# ==========================================================================

# Each run of the design file, or the runs named, with the first clock's
# period last, as the sign-off bench gives it
python3 - "$design" "${wanted[@]}" > "$build/runs.txt" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
wanted = sys.argv[2:]
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    if wanted and name.split("=", 1)[-1] not in wanted and name not in wanted:
        continue
    print(name.replace("/", "_") + "|" + plusargs + f" +period_ns={period}")
EOF
[ -s "$build/runs.txt" ] || { echo "bench_sim: no run named ${wanted[*]}" >&2; exit 2; }

jobs=${BENCH_SIM_JOBS:-4}
seconds=${BENCH_SIM_SECONDS:-300}
export list build seconds
cut -d'|' -f1,2 "$build/runs.txt" | tr '|' '\n' | xargs -d '\n' -n 2 -P "$jobs" sh -c \
  'timeout "$seconds" tools/simulate_bench.sh "$list" $1 > "$build/$0.log" 2>&1; echo $? > "$build/$0.status"'

# A run passes when its last verdict is BENCH PASS, with no BENCH FAIL,
# assertion failure or error before it
passed=0
failed=0
while IFS='|' read -r name plusargs; do
  log=$build/$name.log
  status=$(cat "$build/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] &&
     ! grep -q -E '^BENCH FAIL|ERROR:|Assertion failed|%Error' "$log"; then
    passed=$((passed + 1))
    echo "bench_sim: PASS $name"
  else
    failed=$((failed + 1))
    echo "bench_sim: FAIL $name (status $status, see $log)"
    grep -E 'ERROR:|Assertion failed|%Error' "$log" | head -5 || true
  fi
done < "$build/runs.txt"

# ==========================================================================
# Verdict
# ==========================================================================

if [ "$mode" = case ]; then
  if [ $failed -gt 0 ]; then
    echo "bench_sim: patched RTL rejected, as it must be"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "bench_sim: patched RTL passed, the runs missed the fault" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  exit 1
fi
