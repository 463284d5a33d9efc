#!/usr/bin/env bash
# ==========================================================================
# gating_proof.sh  Proof that the RTL changes no output against a release
# ==========================================================================

set -uo pipefail

usage() {
  echo "usage: scripts/gating_proof.sh RELEASE_COMMIT [UNIT ...]" >&2
  echo "       scripts/gating_proof.sh case RELEASE_COMMIT UNIT PATCH" >&2
  exit 2
}

[ $# -ge 1 ] || usage
cd "$(dirname "$0")/.."
repo=$PWD

# Units by their files; a unit's proof takes the release tree with that
# unit's files from RTL_SOURCE, the folder that holds the candidate rtl/
# (the working tree unless set), so each change is judged in the release's
# own context
source_root=${RTL_SOURCE:-.}
[ -d "$source_root/rtl" ] || { echo "gating_proof: no rtl/ in $source_root" >&2; exit 2; }

declare -A unit_files=(
  [capture]="rtl/capture*.sv"
  [config_port]="rtl/config_port*.sv"
  [frame_buffer]="rtl/frame_buffer*.sv"
  [horizontal_scaler]="rtl/horizontal_scaler*.sv"
  [memories]="rtl/sram_*.sv"
  [raster_generator]="rtl/raster_generator.sv"
  [timing_controller]="rtl/timing_controller*.sv"
  [vertical_scaler]="rtl/vertical_scaler*.sv"
)

mode=proof
if [ "$1" = case ]; then
  [ $# -eq 4 ] || usage
  mode=case
  release=$2
  units=("$3")
  case_patch=$(realpath -m "$4")
  [ -f "$case_patch" ] || { echo "gating_proof: missing $case_patch" >&2; exit 2; }
else
  release=$1
  shift
  units=("$@")
  [ ${#units[@]} -gt 0 ] || units=("${!unit_files[@]}" whole)
fi

build=$repo/build/gating_proof
golden=$build/golden
rm -rf "$golden" && mkdir -p "$golden"
git archive "$release" rtl design.json | tar -x -C "$golden" \
  || { echo "gating_proof: cannot read release $release" >&2; exit 2; }

# ==========================================================================
# Proofs
# ==========================================================================

# Status 0 is a proof, 1 a difference, anything else undecided
failed=0
undecided=0
for unit in $(printf '%s\n' "${units[@]}" | sort); do
  tree=$build/$unit
  rm -rf "$tree" && mkdir -p "$tree"
  if [ "$unit" = whole ]; then
    cp -r "$source_root/rtl" design.json "$tree/"
  else
    [ -n "${unit_files[$unit]:-}" ] || { echo "gating_proof: unknown unit $unit" >&2; exit 2; }
    cp -r "$golden/rtl" "$golden/design.json" "$tree/"
    for file in ${unit_files[$unit]/#/$source_root/}; do
      cp "$file" "$tree/rtl/"
    done
    if [ $mode = case ]; then
      patch --quiet --batch --forward -p1 -d "$tree" < "$case_patch" \
        || { echo "gating_proof: $case_patch does not apply" >&2; exit 2; }
    fi
  fi
  if diff -rq "$golden/rtl" "$tree/rtl" > /dev/null; then
    echo "gating_proof: $unit unchanged against $release"
    continue
  fi

  start=$SECONDS
  status=0
  tools/rtl_equivalence.sh "$golden" "$tree" "$build/$unit.equivalence" > "$build/$unit.log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  case $status in
    0) echo "gating_proof: $unit changes no output from reset on, proved in $seconds s" ;;
    1) echo "gating_proof: $unit changes an output, found in $seconds s"; failed=1 ;;
    *) echo "gating_proof: $unit undecided (status $status after $seconds s, wall budget ${PROOF_WALL_S:-1800} s)"
       undecided=1 ;;
  esac
done

# ==========================================================================
# Verdict
# ==========================================================================

# A case must change an output, so the proof is seen to fail on it
if [ $mode = case ]; then
  if [ $failed -eq 1 ]; then
    echo "gating_proof: the proof rejected $(basename "$case_patch"), as it must"
    exit 0
  fi
  echo "gating_proof: the proof did not reject $(basename "$case_patch")" >&2
  exit 1
fi

[ $failed -eq 0 ] || exit 1
[ $undecided -eq 0 ] || exit 2
exit 0
