#!/usr/bin/env bash
# ==========================================================================
# mutant_proof.sh  Proof that an RTL mutant changes no output
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/mutant_proof.sh PATCH" >&2
  echo "       scripts/mutant_proof.sh case PATCH" >&2
  exit 2
}

# Status 0 is a proof that no output differs, 1 a difference found, and 2
# anything else: a proof that ran out of time is undecided, never a pass.
trap 'echo "mutant_proof: could not run (line $LINENO)" >&2; exit 2' ERR

mode=proof
case $# in
  1) [ "$1" != case ] || usage
     patch_file=$(realpath -m "$1") ;;
  2) [ "$1" = case ] || usage
     mode=case
     patch_file=$(realpath -m "$2") ;;
  *) usage ;;
esac

cd "$(dirname "$0")/.."
repo=$PWD

if [ ! -f "$patch_file" ]; then
  echo "mutant_proof: missing $patch_file" >&2
  exit 2
fi

# ==========================================================================
# Trees
# ==========================================================================

# The mutant is a patch applied to a copy of rtl/, and rtl/ itself is the
# golden tree
name=$(basename "$patch_file" .patch)
build=$repo/build/mutant_proof/$name
rm -rf "$build"
mkdir -p "$build/mutant"
cp -r rtl "$build/mutant/rtl"
patch --quiet --batch --forward -p1 -d "$build/mutant" < "$patch_file"
if diff -rq rtl "$build/mutant/rtl" > /dev/null; then
  echo "mutant_proof: $patch_file changes nothing" >&2
  exit 2
fi

# ==========================================================================
# Proof
# ==========================================================================

start=$SECONDS
status=0
tools/rtl_equivalence.sh "$repo" "$build/mutant" "$build/equivalence" > "$build/proof.log" 2>&1 || status=$?
seconds=$((SECONDS - start))
cat "$build/proof.log"

case $status in
  0) verdict=0; echo "mutant_proof: $name changes no output from reset on, proved in $seconds s" ;;
  1) verdict=1; echo "mutant_proof: $name changes an output, found in $seconds s" ;;
  *) echo "mutant_proof: $name undecided (status $status after $seconds s), see $build/proof.log" >&2
     exit 2 ;;
esac

# ==========================================================================
# Verdict
# ==========================================================================

# A case must change an output, so the proof is seen to fail on it
if [ "$mode" = case ]; then
  if [ $verdict -eq 1 ]; then
    echo "mutant_proof: the proof rejected $name, as it must"
    exit 0
  fi
  echo "mutant_proof: the proof passed $name, which changes an output" >&2
  exit 1
fi

exit $verdict
