#!/usr/bin/env bash
# ==========================================================================
# p4_proof.sh  Proof that release 1.4 changes nothing without widths
# ==========================================================================

set -uo pipefail

usage() {
  echo "usage: scripts/p4_proof.sh [--base TREE] GOLDEN_TREE CANDIDATE_TREE [UNIT ...]" >&2
  echo "       scripts/p4_proof.sh [--base TREE] case GOLDEN_TREE CANDIDATE_TREE UNIT PATCH" >&2
  echo "A tree is a folder that holds rtl/: release 1.3 golden, release 1.4 candidate," >&2
  echo "release 1.2 base (for whole_via_1_2 alone)." >&2
  exit 2
}

# Each unit is one or more proofs, and each proof names its two sides and
# its harness. The block's proof through release 1.2 proves release 1.3
# and release 1.4 each against release 1.2 in the same harness, which
# gives release 1.3 against release 1.4 as well.
declare -A unit_proofs=(
  [whole]=whole
  [whole_boxed]=whole_boxed
  [whole_via_1_2]="whole_1_2_to_1_3 whole_1_2_to_1_4"
  [timing_controller]=timing_controller
  [frame_buffer]=frame_buffer
)
declare -A proof_sides=(
  [whole]="golden candidate"
  [whole_boxed]="golden candidate"
  [whole_1_2_to_1_3]="base golden"
  [whole_1_2_to_1_4]="base candidate"
  [timing_controller]="golden candidate"
  [frame_buffer]="golden candidate"
)
declare -A proof_unit=(
  [whole]=frc
  [whole_boxed]=frc
  [whole_1_2_to_1_3]=frc
  [whole_1_2_to_1_4]=frc
  [timing_controller]=timing_controller
  [frame_buffer]=frame_buffer
)
declare -A harness_top=(
  [frc]=frc_width_unset
  [timing_controller]=timing_controller_width_unset
  [frame_buffer]=frame_buffer_width_unset
)
declare -A harness_file=(
  [frc]=tests/cases/p3_proof/frc_width_unset.sv
  [timing_controller]=tests/cases/p4_proof/timing_controller_width_unset.sv
  [frame_buffer]=tests/cases/p4_proof/frame_buffer_width_unset.sv
)

# The units that release 1.4 leaves as they are can be made boxes,
# compared at their pins in every cycle
declare -A boxed=(
  [whole_boxed]="capture capture_fifo vertical_scaler horizontal_scaler raster_generator"
)

base_tree=
if [ $# -ge 2 ] && [ "$1" = --base ]; then
  base_tree=$(realpath -m "$2")
  shift 2
fi
mode=proof
if [ $# -ge 1 ] && [ "$1" = case ]; then
  [ $# -eq 5 ] || usage
  mode=case
  shift
fi
[ $# -ge 2 ] || usage
golden_tree=$(realpath -m "$1")
candidate_tree=$(realpath -m "$2")
shift 2
if [ $mode = case ]; then
  units=("$1")
  case_patch=$(realpath -m "$2")
  [ -f "$case_patch" ] || { echo "p4_proof: missing $case_patch" >&2; exit 2; }
else
  units=("$@")
  [ ${#units[@]} -gt 0 ] || units=(whole_via_1_2 timing_controller frame_buffer)
fi

# A case changes release 1.4, so only the proofs of that side run
proofs=()
for unit in "${units[@]}"; do
  [ -n "${unit_proofs[$unit]:-}" ] || { echo "p4_proof: unknown unit $unit" >&2; exit 2; }
  for proof in ${unit_proofs[$unit]}; do
    [ $mode = proof ] || [ "${proof_sides[$proof]#* }" = candidate ] || continue
    proofs+=("$proof")
  done
done

cd "$(dirname "$0")/.."
repo=$PWD

# ==========================================================================
# Trees
# ==========================================================================

declare -A tree=([golden]=$golden_tree [candidate]=$candidate_tree [base]=$base_tree)
declare -A release=([golden]=1.3 [candidate]=1.4 [base]=1.2)

# Every tree in use must hold every RTL file that the design lists
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
sides=$(for proof in "${proofs[@]}"; do echo ${proof_sides[$proof]}; done | tr ' ' '\n' | sort -u)
for side in $sides; do
  [ -n "${tree[$side]}" ] || { echo "p4_proof: the proofs through release 1.2 need --base TREE" >&2; exit 2; }
  for file in $rtl_files; do
    [ -f "${tree[$side]}/$file" ] || { echo "p4_proof: ${tree[$side]} has no $file" >&2; exit 2; }
  done
done
if diff -rq "$golden_tree/rtl" "$candidate_tree/rtl" > /dev/null; then
  echo "p4_proof: the golden and candidate trees hold the same RTL" >&2
  exit 2
fi

digest() {
  (cd "$1" && cat $rtl_files | sha256sum | cut -c1-12)
}

name=width_unset
[ $mode = proof ] || name=$(basename "$case_patch" .patch)

# Each proof gets copies of its two trees, so proofs can run side by side,
# and its harness goes into each copy. Release 1.3 has no width_held output
# and holds no frame, so its copy of the timing controller's harness
# drives that output with 0.
copies() {
  local proof=$1 build=$2 unit=${proof_unit[$1]}
  local top=${harness_top[$unit]} golden_side=${proof_sides[$1]% *} candidate_side=${proof_sides[$1]#* }
  rm -rf "$build" && mkdir -p "$build/golden/proof" "$build/candidate/proof"
  cp -r "${tree[$golden_side]}/rtl" "$build/golden/"
  cp -r "${tree[$candidate_side]}/rtl" "$build/candidate/"
  cp "${harness_file[$unit]}" "$build/candidate/proof/$top.sv"
  if [ "$unit" = timing_controller ]; then
    sed 's/^endmodule$/  assign width_held = 1'"'"'b0;\n\nendmodule/' "${harness_file[$unit]}" \
      > "$build/golden/proof/$top.sv"
    [ "$(grep -c "assign width_held = 1'b0;" "$build/golden/proof/$top.sv")" -eq 1 ] \
      || { echo "p4_proof: cannot tie width_held in the golden harness" >&2; return 1; }
  else
    cp "${harness_file[$unit]}" "$build/golden/proof/$top.sv"
  fi

  if [ $mode = case ]; then
    cp -r "$build/candidate/rtl" "$build/release_1_4"
    patch --quiet --batch --forward -p1 -d "$build/candidate" < "$case_patch" \
      || { echo "p4_proof: $case_patch does not apply" >&2; return 1; }
    if diff -rq "$build/release_1_4" "$build/candidate/rtl" > /dev/null; then
      echo "p4_proof: $case_patch changes nothing" >&2
      return 1
    fi
  fi
}

# ==========================================================================
# Proofs
# ==========================================================================

# Each tree runs inside the unit's harness on both sides. The block's
# harness clears bits 27:16 of the data word of every MODE_HPERIOD write,
# the timing controller's ties its width input to zero, and the frame
# buffer's ties width_held low and leaves width_passed free. Every output
# of the harness is compared in every cycle from reset on. The units
# locate a difference that the block shows.
echo "p4_proof: $name at $(git rev-parse --short HEAD)"
for side in $sides; do
  echo "p4_proof: release ${release[$side]} ${tree[$side]} (rtl sha256 $(digest "${tree[$side]}"))"
done
[ $mode = proof ] || echo "p4_proof: case $case_patch (sha256 $(sha256sum "$case_patch" | cut -c1-12))"

prove() {
  local proof=$1 build=$repo/build/p4_proof/$name/$1 status=0 start=$SECONDS
  local top=${harness_top[${proof_unit[$1]}]}
  PROOF_TOP=$top PROOF_FILES=proof/$top.sv PROOF_BOXES=${boxed[$1]:-} \
    tools/rtl_equivalence.sh "$build/golden" "$build/candidate" "$build/equivalence" \
    > "$build/proof.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$build/status"
}

for proof in "${proofs[@]}"; do
  copies "$proof" "$repo/build/p4_proof/$name/$proof" || exit 2
done

for proof in "${proofs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "${PROOF_JOBS:-1}" ]; do
    wait -n
  done
  prove "$proof" &
done
wait

# ==========================================================================
# Verdict
# ==========================================================================

# Status 0 is a proof, 1 a difference, anything else undecided
failed=0
undecided=0
for proof in "${proofs[@]}"; do
  build=$repo/build/p4_proof/$name/$proof
  read -r status seconds < "$build/status" 2> /dev/null || { status=9; seconds=?; }
  grep -E '^rtl_equivalence|Verdict|Found difference|suspect:' "$build/proof.log" \
    | cut -c1-200 | sed "s/^/  $proof: /"
  sides_named="${release[${proof_sides[$proof]% *}]} against ${release[${proof_sides[$proof]#* }]}"
  case $status in
    0) echo "p4_proof: $proof ($sides_named) changes no output from reset on, proved in $seconds s" ;;
    1) echo "p4_proof: $proof ($sides_named) changes an output, found in $seconds s"; failed=1 ;;
    *) echo "p4_proof: $proof ($sides_named) undecided (status $status after $seconds s," \
            "wall budget ${PROOF_WALL_S:-1800} s)"
       undecided=1 ;;
  esac
  [ -z "${boxed[$proof]:-}" ] || echo "  boxes: ${boxed[$proof]}"
done

# A case must change an output, so the proof is seen to fail on it
if [ $mode = case ]; then
  if [ $failed -eq 1 ]; then
    echo "p4_proof: the proof rejected $name, as it must"
    exit 0
  fi
  echo "p4_proof: the proof did not reject $name, which changes an output" >&2
  exit 1
fi

[ $failed -eq 0 ] || exit 1
[ $undecided -eq 0 ] || exit 2
exit 0
