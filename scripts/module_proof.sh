#!/usr/bin/env bash
# ==========================================================================
# module_proof.sh  Proof of one changed module with free inputs
# ==========================================================================

set -uo pipefail

usage() {
  echo "usage: scripts/module_proof.sh RELEASE_COMMIT [GROUP ...]" >&2
  echo "       scripts/module_proof.sh case RELEASE_COMMIT GROUP PATCH" >&2
  exit 2
}

[ $# -ge 1 ] || usage
cd "$(dirname "$0")/.."
repo=$PWD

# Each group names the module that is proved and the commits that make its
# change, applied to the release's files alone. "unit" takes the horizontal
# scaler's files from RTL_SOURCE instead, the folder that holds the
# candidate rtl/ (the working tree unless set).
source_root=${RTL_SOURCE:-.}
[ -d "$source_root/rtl" ] || { echo "module_proof: no rtl/ in $source_root" >&2; exit 2; }

declare -A group_top=(
  [horizontal_s3]=horizontal_scaler
  [horizontal_copy]=horizontal_scaler
  [horizontal_s3_copy]=horizontal_scaler
  [horizontal_unit]=horizontal_scaler
  [horizontal_read]=horizontal_scaler
  [horizontal_copy_frame_rule]=horizontal_scaler_frame_rule
  [horizontal_s3_copy_frame_rule]=horizontal_scaler_frame_rule
  [horizontal_unit_frame_rule]=horizontal_scaler_frame_rule
  [horizontal_read_requested_pixels]=horizontal_scaler_requested_pixels
  [horizontal_unit_requested_pixels]=horizontal_scaler_requested_pixels
  [vertical_s1_sample]=vertical_scaler
  [vertical_s1_product]=vertical_scaler
  [vertical_s1_pair_sum]=vertical_scaler
  [vertical_s1_total]=vertical_scaler
  [vertical_s1]=vertical_scaler
  [vertical_s1_sample_boxed]=vertical_scaler
  [vertical_s1_boxed]=vertical_scaler
  [vertical_filter_sample]=vertical_scaler_filter_moves
  [vertical_filter_product]=vertical_scaler_filter_moves
  [vertical_filter_pair_sum]=vertical_scaler_filter_moves
  [vertical_filter_total]=vertical_scaler_filter_moves
  [vertical_filter]=vertical_scaler_filter_moves
)
declare -A group_change=(
  [horizontal_s3]="c842973"
  [horizontal_copy]="5d45a69"
  [horizontal_s3_copy]="c842973 5d45a69"
  [horizontal_unit]=unit
  [horizontal_read]="029823c"
  [horizontal_copy_frame_rule]="5d45a69"
  [horizontal_s3_copy_frame_rule]="c842973 5d45a69"
  [horizontal_unit_frame_rule]=unit
  [horizontal_read_requested_pixels]="029823c"
  [horizontal_unit_requested_pixels]=unit
  [vertical_s1_sample]="a0bda6d afc38b9"
  [vertical_s1_product]="a0bda6d afc38b9"
  [vertical_s1_pair_sum]="a0bda6d afc38b9"
  [vertical_s1_total]="a0bda6d afc38b9"
  [vertical_s1]="a0bda6d afc38b9"
  [vertical_s1_sample_boxed]="a0bda6d afc38b9"
  [vertical_s1_boxed]="a0bda6d afc38b9"
  [vertical_filter_sample]="a0bda6d afc38b9"
  [vertical_filter_product]="a0bda6d afc38b9"
  [vertical_filter_pair_sum]="a0bda6d afc38b9"
  [vertical_filter_total]="a0bda6d afc38b9"
  [vertical_filter]="a0bda6d afc38b9"
)

# One S1 stage keeps its gate, and the enables of the other three are tied
# high, so those stages load on every cycle as in the release
declare -A kept_stage=(
  [vertical_s1_sample]=0
  [vertical_s1_sample_boxed]=0
  [vertical_s1_product]=1
  [vertical_s1_pair_sum]=2
  [vertical_s1_total]=3
  [vertical_filter_sample]=0
  [vertical_filter_product]=1
  [vertical_filter_pair_sum]=2
  [vertical_filter_total]=3
)

# The coefficient read is meant to differ at the macro's memory enable, so
# that pin is left out of the comparison wherever the read is applied
declare -A uncompared=(
  [horizontal_unit]="u_coefficients.u_macro/A_MEN"
  [horizontal_read]="u_coefficients.u_macro/A_MEN"
  [horizontal_unit_frame_rule]="u_scaler.u_coefficients.u_macro/A_MEN"
  [horizontal_read_requested_pixels]="u_rule.u_scaler.u_coefficients.u_macro/A_MEN"
  [horizontal_unit_requested_pixels]="u_rule.u_scaler.u_coefficients.u_macro/A_MEN"
)

# The descriptor copy holds only under the frame buffer's take, so those
# groups prove the scaler inside a harness that drives the source frame's
# valid flag and step from registers loaded at output_frame_start. The
# coefficient read changes pixel_data with free inputs, so its groups add a
# harness that shows pixel_data only in the cycles that the raster
# generator samples. The S1 filter groups feed the filter alone from a
# harness whose samples move only when its stage chain is told so.
frame_rule=tb/horizontal_scaler_frame_rule.sv
requested_pixels="$frame_rule tb/horizontal_scaler_requested_pixels.sv"
filter_moves=tb/vertical_scaler_filter_moves.sv

declare -A harness=(
  [horizontal_copy_frame_rule]=$frame_rule
  [horizontal_s3_copy_frame_rule]=$frame_rule
  [horizontal_unit_frame_rule]=$frame_rule
  [horizontal_read_requested_pixels]=$requested_pixels
  [horizontal_unit_requested_pixels]=$requested_pixels
  [vertical_filter_sample]=$filter_moves
  [vertical_filter_product]=$filter_moves
  [vertical_filter_pair_sum]=$filter_moves
  [vertical_filter_total]=$filter_moves
  [vertical_filter]=$filter_moves
)

# The line fetch and the sample FIFO, which S1 leaves as they are, can be
# made boxes, compared at their pins in every cycle
declare -A boxed=(
  [vertical_s1_sample_boxed]="vertical_scaler_fetch vertical_scaler_sample_fifo"
  [vertical_s1_boxed]="vertical_scaler_fetch vertical_scaler_sample_fifo"
)

mode=proof
if [ "$1" = case ]; then
  [ $# -eq 4 ] || usage
  mode=case
  release=$2
  groups=("$3")
  case_patch=$(realpath -m "$4")
  [ -f "$case_patch" ] || { echo "module_proof: missing $case_patch" >&2; exit 2; }
else
  release=$1
  shift
  groups=("$@")
  [ ${#groups[@]} -gt 0 ] || groups=("${!group_top[@]}")
fi
for group in "${groups[@]}"; do
  [ -n "${group_top[$group]:-}" ] || { echo "module_proof: unknown group $group" >&2; exit 2; }
done

build=$repo/build/module_proof
golden=$build/golden
rm -rf "$golden" && mkdir -p "$golden"
git archive "$release" rtl design.json | tar -x -C "$golden" \
  || { echo "module_proof: cannot read release $release" >&2; exit 2; }
mkdir -p "$golden/tb"
cp $requested_pixels "$golden/tb/"

# The release's filter has no stage_load port, so the golden copy of the
# filter harness leaves that connection out
grep -v '\.stage_load ' $filter_moves > "$golden/$filter_moves"
[ "$(diff $filter_moves "$golden/$filter_moves" | grep -c '^<')" -eq 1 ] \
  || { echo "module_proof: stage_load connection of $filter_moves not found" >&2; exit 2; }

# ==========================================================================
# Trees
# ==========================================================================

# Status 0 is a tree, anything else stops the run
make_tree() {
  local group=$1 tree=$build/$1/tree
  rm -rf "$tree" && mkdir -p "$tree"
  cp -r "$golden/rtl" "$golden/tb" "$golden/design.json" "$tree/"
  cp $filter_moves "$tree/tb/"

  if [ "${group_change[$group]}" = unit ]; then
    cp "$source_root"/rtl/horizontal_scaler*.sv "$tree/rtl/"
  else
    for commit in ${group_change[$group]}; do
      git show --format= "$commit" -- rtl | patch --quiet --batch --forward -p1 -d "$tree" \
        || { echo "module_proof: $commit does not apply to $release" >&2; return 1; }
    done
  fi

  if [ -n "${kept_stage[$group]:-}" ]; then
    local filter=$tree/rtl/vertical_scaler_filter.sv
    for stage in 0 1 2 3; do
      [ "$stage" = "${kept_stage[$group]}" ] && continue
      sed -i "s/\.enable      (stage_load\[$stage\])/.enable      (1'b1)/" "$filter"
    done
    [ "$(grep -c "(1'b1)" "$filter")" -eq 3 ] \
      || { echo "module_proof: stage enables of $group not found" >&2; return 1; }
  fi

  if [ $mode = case ]; then
    patch --quiet --batch --forward -p1 -d "$tree" < "$case_patch" \
      || { echo "module_proof: $case_patch does not apply" >&2; return 1; }
  fi
}

# ==========================================================================
# Proofs
# ==========================================================================

# Groups run side by side, PROOF_JOBS at a time, each with PROOF_THREADS
prove_group() {
  local group=$1 dir=$build/$1 status=0
  PROOF_TOP=${group_top[$group]} PROOF_JOB=$repo/tools/module_equivalence.yaml \
    PROOF_UNCOMPARED=${uncompared[$group]:-} PROOF_FILES=${harness[$group]:-} PROOF_BOXES=${boxed[$group]:-} \
    tools/rtl_equivalence.sh "$golden" "$dir/tree" "$dir/equivalence" > "$dir/proof.log" 2>&1 || status=$?
  echo $status > "$dir/status"
}

for group in "${groups[@]}"; do
  make_tree "$group" || exit 2
  if diff -rq "$golden/rtl" "$build/$group/tree/rtl" > /dev/null; then
    echo "module_proof: $group leaves the release unchanged" >&2
    exit 2
  fi
done

for group in "${groups[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "${PROOF_JOBS:-1}" ]; do
    wait -n
  done
  rm -f "$build/$group/status"
  prove_group "$group" &
done
wait

# ==========================================================================
# Verdict
# ==========================================================================

# Status 0 is a proof, 1 a difference, anything else undecided. The time
# is that of the proof itself, after the control run.
failed=0
undecided=0
for group in $(printf '%s\n' "${groups[@]}" | sort); do
  dir=$build/$group
  status=$(cat "$dir/status" 2> /dev/null || echo 9)
  seconds=$(sed -n 's/^rtl_equivalence: proof exit [0-9]* after \([0-9]*\) s$/\1/p' "$dir/proof.log")
  top=${group_top[$group]}
  case $status in
    0) echo "module_proof: $group ($top) changes no output from reset on, proved in $seconds s" ;;
    1) echo "module_proof: $group ($top) changes an output, found in $seconds s"
       sed -n '/^rtl_equivalence: proof exit/,$p' "$dir/proof.log" | sed -n '2,4s/^/  /p'
       failed=1 ;;
    *) echo "module_proof: $group ($top) undecided (status $status after ${seconds:-?} s," \
            "wall budget ${PROOF_WALL_S:-1800} s)"
       undecided=1 ;;
  esac
  [ -z "${uncompared[$group]:-}" ] || echo "  not compared: ${uncompared[$group]}"
  [ -z "${harness[$group]:-}" ] || echo "  harness: ${harness[$group]}"
  [ -z "${boxed[$group]:-}" ] || echo "  boxes: ${boxed[$group]}"
done

# A case must change an output, so the proof is seen to fail on it
if [ $mode = case ]; then
  if [ $failed -eq 1 ]; then
    echo "module_proof: the proof rejected $(basename "$case_patch"), as it must"
    exit 0
  fi
  echo "module_proof: the proof did not reject $(basename "$case_patch")" >&2
  exit 1
fi

[ $failed -eq 0 ] || exit 1
[ $undecided -eq 0 ] || exit 2
exit 0
