#!/usr/bin/env bash
# ==========================================================================
# rtl_equivalence.sh  Sequential equivalence of two RTL trees
# ==========================================================================

set -euo pipefail

if [ $# -lt 3 ] || [ $# -eq 4 ]; then
  echo "usage: tools/rtl_equivalence.sh GOLDEN_TREE CANDIDATE_TREE OUT_DIR [TOP HARNESS_FILE ...]" >&2
  exit 2
fi

for tool in gatesyn eqcheck yosys; do
  command -v $tool > /dev/null || { echo "rtl_equivalence: $tool not found" >&2; exit 5; }
done

repo=$(cd "$(dirname "$0")/.." && pwd)
golden=$(realpath "$1")
candidate=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
threads=${PROOF_THREADS:-2}
wall=${PROOF_WALL_S:-1800}
top=${PROOF_TOP:-frc}
job=${PROOF_JOB:-$repo/tools/rtl_equivalence.yaml}

: "${PDK_ROOT:?PDK_ROOT is not set}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$repo/design.json"); do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")
files+=" ${PROOF_FILES:-}"

# A harness around the block, read after the tree's files on both sides,
# takes the place of frc as the top (or PROOF_TOP with PROOF_FILES)
if [ $# -gt 3 ]; then
  top=$4
  for file in "${@:5}"; do
    [ -f "$file" ] || { echo "rtl_equivalence: missing $file" >&2; exit 2; }
    files="$files $(realpath "$file")"
  done
fi

# --------------------------------------------------------------------------
# References
# --------------------------------------------------------------------------

# Both trees are written as word-level references, from their own folder so
# that the file names match. Modules named in PROOF_BOXES become boxes,
# compared at their pins alone.
boxes=(${PROOF_BOXES:-})

reference() {
  (cd "$1" && gatesyn ref --top "$top" ${libs[@]/#/--lib } ${boxes[@]/#/--blackbox } --threads "$threads" \
      --findings "$2.findings" -o "$2" $files) > "$2.log" 2>&1 \
    || { tail -20 "$2.log" >&2; echo "rtl_equivalence: reference of $1 failed" >&2; exit 4; }
}

rm -rf "$out/golden" "$out/candidate"
mkdir -p "$out/golden/in" "$out/candidate/in"
reference "$golden" "$out/golden/reference.v"
reference "$candidate" "$out/candidate/reference.v"

# Box pins left out of the comparison (INSTANCE/PIN) are tied to 0 on both
# sides, so that an intended difference at one pin leaves the rest provable
for point in ${PROOF_UNCOMPARED:-}; do
  for side in golden candidate; do
    python3 "$repo/tools/tie_box_pin.py" "$out/$side/reference.v" "${point%/*}" "${point#*/}" \
      || { echo "rtl_equivalence: cannot tie $point in the $side reference" >&2; exit 4; }
  done
done

# --------------------------------------------------------------------------
# Gate form of a reference
# --------------------------------------------------------------------------

# eqcheck takes word cells only in the golden design, so the other side is
# mapped to Yosys's gate cells. The x of unreachable case defaults become 0,
# which the golden, read with golden_x: free, must then agree with.
gates() {
  {
    for lib in "${libs[@]}"; do echo "read_liberty -lib $lib"; done
    [ ${#boxes[@]} -eq 0 ] || echo "read_verilog -lib $1.boxes"
    echo "read_verilog -icells $1"
    echo "hierarchy -top $top"
    echo "techmap"
    echo "setundef -zero"
    echo "opt_clean"
    echo "write_verilog -noattr -noexpr $2"
  } > "$2.ys"
  yosys -q -l "$2.ys.log" "$2.ys" > /dev/null 2>&1 \
    || { tail -20 "$2.ys.log" >&2; echo "rtl_equivalence: gate form of $1 failed" >&2; exit 4; }
}

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# Both trees come out of reset together and every output is compared in
# every cycle after it, with registers free and the scan inputs held off.
# Registers that no reset sets may power up as anything.
prove() {
  local dir=$1 candidate_reference=$2
  rm -rf "$dir" && mkdir -p "$dir/in"
  cp "$out/golden/reference.v" "$dir/in/golden.v"
  cp "$out/golden/reference.v.boxes" "$dir/in/golden.v.boxes"
  gates "$candidate_reference" "$dir/in/candidate.v"
  cp "$candidate_reference.boxes" "$dir/in/candidate.v.boxes"
  lib_list=$(printf "'%s', " "${libs[@]}")
  sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    -e "s|@TOP@|$top|" "$job" > "$dir/job.yaml"
  local start=$SECONDS status=0
  (cd "$dir" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
  echo "rtl_equivalence: $(basename "$dir") exit $status after $((SECONDS - start)) s" >&2
  grep 'Verdict:' "$dir/eqcheck.out" | tail -1 >&2 || true
  grep -m 2 'Found difference for\|suspect:' "$dir/eqcheck.out" >&2 || true
  return $status
}

# The gate form of the golden tree against its own reference shows that
# the mapping keeps the function
status=0
prove "$out/control" "$out/golden/reference.v" || status=$?
if [ $status -ne 0 ]; then
  echo "rtl_equivalence: the gate form of the golden tree is not proved equal to it (exit $status)" >&2
  exit 5
fi

status=0
prove "$out/proof" "$out/candidate/reference.v" || status=$?
exit $status
