#!/usr/bin/env bash
# ==========================================================================
# power_activity.sh  Workload activity of a routed netlist
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/power_activity.sh NETLIST PERIOD_NS OUT_DIR" >&2
  exit 2
}

# Status 1 is kept for a run that ran and failed. Anything that stops the
# script itself ends with status 2.
trap 'echo "power_activity: could not run (line $LINENO)" >&2; exit 2' ERR

[ $# -eq 3 ] || usage
netlist=$(realpath "$1")
period=$2
out=$3

cd "$(dirname "$0")/.."

need_file() {
  if [ ! -f "$1" ]; then
    echo "power_activity: missing $1" >&2
    exit 2
  fi
}

fail() {
  echo "power_activity: FAIL $*" >&2
  exit 1
}

# ==========================================================================
# Files
# ==========================================================================

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

need_file "$netlist"
design=${DESIGN:-design.json}
need_file "$design"
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/window.txt

macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
[ -n "$macros" ] || { echo "power_activity: $design lists no macros" >&2; exit 2; }

list=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
              "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    need_file "$file"
    echo "$file"
  done
  for macro in $macros; do
    need_file "$sram_models/$macro.v"
    echo "$sram_models/$macro.v"
  done
  for file in "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$netlist"; do
    need_file "$file"
    echo "$file"
  done
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" |
    while read -r file; do
      need_file "$file"
      echo "$PWD/$file"
    done
} > "$list"

# ==========================================================================
# Runs
# ==========================================================================

# A run passes when its last verdict is BENCH PASS, with no BENCH FAIL,
# assertion failure or error before it
check_run() {
  local log=$1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ] ||
     grep -q -E '^BENCH FAIL|ERROR:|Assertion failed|%Error' "$log"; then
    grep -E 'ERROR:|Assertion failed|%Error|BENCH' "$log" | head -5 >&2 || true
    fail "the workload did not pass on $netlist (see $log)"
  fi
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$2")
  [ "$(printf '%s\n' "$value" | grep -c .)" -eq 1 ] || fail "$2 gives no single figure $1"
  echo "$value"
}

plusargs=(+test=workload "+period_ns=$period")

# Whole run, which also gives the counted window
status=0
tools/simulate_activity.sh "$list" "$out/whole.nets.saif" - - "${plusargs[@]}" > "$out/whole.sim.log" 2>&1 ||
  status=$?
[ $status -eq 0 ] || fail "the simulator ended with status $status (see $out/whole.sim.log)"
check_run "$out/whole.sim.log"
start=$(figure workload_start_ns "$out/whole.sim.log")
end=$(figure workload_end_ns "$out/whole.sim.log")
[ "$start" -lt "$end" ] || fail "window from $start ns to $end ns is empty"

# The window run repeats the same run and stops just behind the end figure,
# which the bench prints in whole nanoseconds. It must print the same start
# and end, so the window is the one of the whole run.
status=0
tools/simulate_activity.sh "$list" "$out/window.nets.saif" "$start" "$((end + 1))" "${plusargs[@]}" \
  > "$out/window.sim.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "the simulator ended with status $status (see $out/window.sim.log)"
[ "$(figure workload_start_ns "$out/window.sim.log")" = "$start" ] || fail "the window run starts its count elsewhere"
[ "$(figure workload_end_ns "$out/window.sim.log")" = "$end" ] || fail "the window run ends its count elsewhere"
# The bench may finish inside the last nanosecond, before the stop
duration=$(sed -n 's/^(DURATION \([0-9][0-9]*\))$/\1/p' "$out/window.nets.saif")
[ -n "$duration" ] && [ "$duration" -ge $(((end - start) * 1000)) ] &&
  [ "$duration" -le $(((end + 1 - start) * 1000)) ] ||
  fail "the window activity covers ${duration:-no} ps, not $start to $end ns"
printf 'workload_start_ns %s\nworkload_end_ns %s\n' "$start" "$end" > "$out/window.txt"

# ==========================================================================
# Activity of the cell pins
# ==========================================================================

for part in whole window; do
  python3 scripts/saif_pins.py "$netlist" "$out/$part.nets.saif" "$out/$part.saif" > "$out/$part.pins.log" ||
    { cat "$out/$part.pins.log"; fail "cannot put the $part activity onto the pins"; }
  cat "$out/$part.pins.log"
done
echo "power_activity: window $start to $end ns"
