#!/usr/bin/env bash
# ==========================================================================
# p3_proof.sh  Proof that unset mode widths change no output
# ==========================================================================

set -uo pipefail

usage() {
  echo "usage: scripts/p3_proof.sh [UNIT ...]" >&2
  echo "       scripts/p3_proof.sh case UNIT PATCH" >&2
  exit 2
}

# Harness of each proof, by unit
declare -A harness_top=(
  [whole]=frc_width_unset
  [timing_controller]=timing_controller_width_unset
  [config_port]=config_port_width_unset
)

mode=proof
if [ $# -ge 1 ] && [ "$1" = case ]; then
  [ $# -eq 3 ] || usage
  mode=case
  units=("$2")
  case_patch=$(realpath -m "$3")
  [ -f "$case_patch" ] || { echo "p3_proof: missing $case_patch" >&2; exit 2; }
else
  units=("$@")
  [ ${#units[@]} -gt 0 ] || units=(whole timing_controller config_port)
fi
for unit in "${units[@]}"; do
  [ -n "${harness_top[$unit]:-}" ] || { echo "p3_proof: unknown unit $unit" >&2; exit 2; }
done

cd "$(dirname "$0")/.."
repo=$PWD

# ==========================================================================
# Trees
# ==========================================================================

# The golden tree is release 1.2's and the candidate release 1.3's, both as
# make derived and checked them, and a case adds its own patch on top of
# the candidate. Each unit gets copies of its own, so units can run side by
# side.
name=width_unset
[ $mode = proof ] || name=$(basename "$case_patch" .patch)

release_1_2=build/frc/source
release_1_3=build/p3/source
for tree in $release_1_2 $release_1_3; do
  [ -f "$tree.checked" ] || { echo "p3_proof: $tree is not derived, run make release-sources" >&2; exit 2; }
done

trees() {
  local build=$1
  rm -rf "$build" && mkdir -p "$build/golden" "$build/candidate"
  cp -r "$release_1_2/rtl" "$build/golden/"
  cp -r "$release_1_3/rtl" "$build/candidate/"
  if [ $mode = case ]; then
    cp -r "$build/candidate/rtl" "$build/release_1_3"
    patch --quiet --batch --forward -p1 -d "$build/candidate" < "$case_patch" \
      || { echo "p3_proof: $case_patch does not apply" >&2; exit 2; }
    if diff -rq "$build/release_1_3" "$build/candidate/rtl" > /dev/null; then
      echo "p3_proof: $case_patch changes nothing" >&2
      exit 2
    fi
  fi
}

# ==========================================================================
# Proofs
# ==========================================================================

# Each tree runs inside the unit's harness on both sides. The block's and
# the configuration port's harnesses clear bits 27:16 of the data word of
# every MODE_HPERIOD write, and the timing controller's ties its width
# input to zero. Every output of the harness is compared in every cycle
# from reset on. The units locate a difference that the block shows.
commit=$(git rev-parse --short HEAD 2> /dev/null || echo "no commit")
echo "p3_proof: $name at $commit, release 1.3 against release 1.2"

# Status 0 is a proof, 1 a difference, anything else undecided
failed=0
undecided=0
for unit in "${units[@]}"; do
  build=$repo/build/p3_proof/$name/$unit
  trees "$build"
  top=${harness_top[$unit]}
  start=$SECONDS
  status=0
  tools/rtl_equivalence.sh "$build/golden" "$build/candidate" "$build/equivalence" \
      "$top" "tests/cases/p3_proof/$top.sv" > "$build/proof.log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  grep -E '^rtl_equivalence|Verdict' "$build/proof.log" | cut -c1-200 | sed "s/^/  $unit: /"
  case $status in
    0) echo "p3_proof: $unit changes no output from reset on, proved in $seconds s" ;;
    1) echo "p3_proof: $unit changes an output, found in $seconds s"; failed=1 ;;
    *) echo "p3_proof: $unit undecided (status $status after $seconds s, wall budget ${PROOF_WALL_S:-1800} s)"
       undecided=1 ;;
  esac
done

# ==========================================================================
# Verdict
# ==========================================================================

# A case must change an output, so the proof is seen to fail on it
if [ $mode = case ]; then
  if [ $failed -eq 1 ]; then
    echo "p3_proof: the proof rejected $name, as it must"
    exit 0
  fi
  echo "p3_proof: the proof did not reject $name, which changes an output" >&2
  exit 1
fi

[ $failed -eq 0 ] || exit 1
[ $undecided -eq 0 ] || exit 2
exit 0
