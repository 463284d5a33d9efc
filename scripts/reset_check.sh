#!/usr/bin/env bash
# ==========================================================================
# reset_check.sh  Four-state reset check of the RTL or a netlist
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/reset_check.sh rtl" >&2
  echo "       scripts/reset_check.sh netlist NETLIST" >&2
  echo "       scripts/reset_check.sh case PATCH" >&2
  exit 2
}

# Status 1 is kept for a check that ran and failed. Anything that stops
# the run itself ends with status 2, so it can never pass for either.
trap 'echo "reset_check: could not run (line $LINENO)" >&2; exit 2' ERR

[ $# -ge 1 ] || usage
mode=$1
case $mode in
  rtl)     [ $# -eq 1 ] || usage ;;
  netlist) [ $# -eq 2 ] || usage ;;
  case)    [ $# -eq 2 ] || usage ;;
  *)       usage ;;
esac

# A netlist or patch is named from the caller's folder
input=
if [ $# -eq 2 ]; then
  input=$(realpath -m "$2")
fi

cd "$(dirname "$0")/.."
repo=$PWD

need_file() {
  if [ ! -f "$1" ]; then
    echo "reset_check: missing $1" >&2
    exit 2
  fi
}

# ==========================================================================
# Kit models
# ==========================================================================

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# rtl/ holds the newest release, which design.json names
design=${DESIGN:-design.json}
need_file "$design"
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
[ -n "$macros" ] || { echo "reset_check: $design lists no macros" >&2; exit 2; }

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
# Design files
# ==========================================================================

# A patched case runs on a copy of the design's RTL folder, placed as rtl/
# for the patch, so the files under test never change
source_root=$repo
design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
rtl_dir=$(dirname "$(echo "$design_files" | head -1)")
if [ "$mode" = case ]; then
  patch_file=$input
  need_file "$patch_file"
  source_root=$repo/build/reset_check/case/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$rtl_dir" "$source_root/rtl"
  patch --quiet --batch --forward -p1 -d "$source_root" < "$patch_file"
  design_files=$(echo "$design_files" | sed "s|^$rtl_dir/|rtl/|")
  rtl_dir=rtl
fi

build=$repo/build/reset_check/$mode
mkdir -p "$build"
list=$build/files.f

{
  echo "+define+FUNCTIONAL"
  for file in "${kit_files[@]}"; do
    need_file "$file"
    echo "$file"
  done

  if [ "$mode" = netlist ]; then
    need_file "$input"
    echo "$input"
  else
    # Unit parts that design.json leaves out are found by module name
    echo "-y $source_root/$rtl_dir"
    echo "+libext+.sv"
    for file in $design_files; do
      need_file "$source_root/$file"
      echo "$source_root/$file"
    done
  fi

  need_file tb/frc_reset_check.sv
  echo "$repo/tb/frc_reset_check.sv"
} > "$list"

# ==========================================================================
# Simulation
# ==========================================================================

log=$build/sim.log
seconds=${RESET_CHECK_SECONDS:-600}
status=0
timeout "$seconds" tools/simulate.sh frc_reset_check "$list" > "$log" 2>&1 || status=$?

grep 'reset_check: ' "$log" | head -60 || true

if [ $status -eq 124 ]; then
  echo "reset_check: $mode timed out after $seconds s, see $log" >&2
  exit 2
fi

if grep -q '^reset_check: FAIL' "$log"; then
  verdict=1
elif [ $status -eq 0 ] && grep -q '^reset_check: PASS' "$log"; then
  verdict=0
else
  tail -20 "$log" >&2
  echo "reset_check: $mode ended with status $status and no verdict, see $log" >&2
  exit 2
fi

# ==========================================================================
# Verdict
# ==========================================================================

if [ "$mode" = case ]; then
  if [ $verdict -eq 1 ]; then
    echo "reset_check: patched RTL rejected, as it must be"
    exit 0
  fi
  echo "reset_check: patched RTL passed, the check missed the fault" >&2
  exit 1
fi

exit $verdict
