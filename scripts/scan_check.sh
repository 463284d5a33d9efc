#!/usr/bin/env bash
# ==========================================================================
# scan_check.sh  Scan shift simulation of a stitched netlist
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/scan_check.sh NETLIST" >&2
  echo "       scripts/scan_check.sh case FAULT NETLIST" >&2
  exit 2
}

# Status 1 is kept for a check that ran and failed. Anything that stops
# the run itself ends with status 2, so it can never pass for either.
trap 'echo "scan_check: could not run (line $LINENO)" >&2; exit 2' ERR

mode=netlist
fault=
case $# in
  1) [ "$1" != case ] || usage
     netlist=$(realpath -m "$1") ;;
  3) [ "$1" = case ] || usage
     mode=case
     fault=$(realpath -m "$2")
     netlist=$(realpath -m "$3") ;;
  *) usage ;;
esac

cd "$(dirname "$0")/.."
repo=$PWD

need_file() {
  if [ ! -f "$1" ]; then
    echo "scan_check: missing $1" >&2
    exit 2
  fi
}

# ==========================================================================
# Netlist under test
# ==========================================================================

# The layout flow rewrites its netlists, so the check runs on a copy
if [ "$mode" = case ]; then
  build=$repo/build/scan_check/case/$(basename "$fault" .sed)
else
  build=$repo/build/scan_check/$(basename "$netlist" .v)
fi
need_file "$netlist"
rm -rf "$build"
mkdir -p "$build"
cp "$netlist" "$build/frc.v"
echo "scan_check: $netlist ($(sha256sum < "$build/frc.v" | cut -c1-12))"

# A fault is a sed script applied to the copy. One that changes nothing
# proves nothing, so the case cannot run then.
if [ "$mode" = case ]; then
  need_file "$fault"
  cp "$build/frc.v" "$build/original.v"
  sed -i -f "$fault" "$build/frc.v"
  if cmp -s "$build/original.v" "$build/frc.v"; then
    echo "scan_check: $fault changes nothing in the netlist" >&2
    exit 2
  fi
  diff "$build/original.v" "$build/frc.v" | sed 's/^/scan_check: fault /' | head -20 || true
  rm "$build/original.v"
fi

# ==========================================================================
# Chain trace
# ==========================================================================

status=0
python3 scripts/scan_chains.py "$build/frc.v" --settings flow/settings.tcl \
  --plusargs "$build/chains.f" --members "$build/members.txt" \
  > "$build/chains.log" 2>&1 || status=$?
cat "$build/chains.log"

trace_verdict=$status
if [ $status -gt 1 ] || ! grep -q '^scan_chains: \(PASS\|FAIL\)' "$build/chains.log"; then
  echo "scan_check: chain trace ended with status $status and no verdict" >&2
  exit 2
fi

# ==========================================================================
# Kit models
# ==========================================================================

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

design=${DESIGN:-design.json}
need_file "$design"
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
[ -n "$macros" ] || { echo "scan_check: $design lists no macros" >&2; exit 2; }

# The macro models take their behavioural core under FUNCTIONAL, without
# the delayed-signal timing shell
kit_files=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $macros; do
  kit_files+=("$sram_models/$macro.v")
done
kit_files+=("$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")

# ==========================================================================
# Simulation
# ==========================================================================

# A chain that does not trace cannot be simulated, and the trace has
# already failed the check
simulation=skipped
if [ -s "$build/chains.f" ]; then
  list=$build/files.f
  {
    echo "+define+FUNCTIONAL"
    for file in "${kit_files[@]}"; do
      need_file "$file"
      echo "$file"
    done
    echo "$build/frc.v"
    need_file tb/frc_scan_check.sv
    echo "$repo/tb/frc_scan_check.sv"
    cat "$build/chains.f"
  } > "$list"

  log=$build/sim.log
  seconds=${SCAN_CHECK_SECONDS:-600}
  status=0
  start=$SECONDS
  timeout "$seconds" tools/simulate.sh frc_scan_check "$list" > "$log" 2>&1 || status=$?
  echo "scan_check: simulation took $((SECONDS - start)) s"

  grep 'scan_check: ' "$log" | sed 's/^.*\(scan_check: \)/\1/' \
    | grep -v '^scan_check: \(PASS\|FAIL\)$' | head -40 || true

  if [ $status -eq 124 ]; then
    echo "scan_check: timed out after $seconds s, see $log" >&2
    exit 2
  fi

  if grep -q '^scan_check: FAIL' "$log"; then
    simulation=FAIL
  elif [ $status -eq 0 ] && grep -q '^scan_check: PASS' "$log"; then
    simulation=PASS
  else
    tail -20 "$log" >&2
    echo "scan_check: simulation ended with status $status and no verdict, see $log" >&2
    exit 2
  fi
elif [ $trace_verdict -eq 0 ]; then
  echo "scan_check: the trace passed but wrote no chain table" >&2
  exit 2
fi

trace=PASS
[ $trace_verdict -eq 0 ] || trace=FAIL
echo "scan_check: chain trace $trace, shift simulation $simulation"
verdict=0
[ $trace = PASS ] && [ $simulation = PASS ] || verdict=1

# ==========================================================================
# Verdict
# ==========================================================================

if [ "$mode" = case ]; then
  if [ $verdict -eq 1 ]; then
    echo "scan_check: faulty netlist rejected, as it must be"
    exit 0
  fi
  echo "scan_check: faulty netlist passed, the check missed the fault" >&2
  exit 1
fi

if [ $verdict -eq 0 ]; then
  echo "scan_check: PASS"
else
  echo "scan_check: FAIL"
fi
exit $verdict
