#!/usr/bin/env bash
# ==========================================================================
# run.sh  Build and check the frame-slot protocol models
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
models=$root/model/slots
cases=$root/tests/cases/slots
work=${SLOTS_BUILD:-$root/build/model/slots}
threads=2

if [[ ${1:-} == --threads ]]; then
  threads=$2
fi

for tool in rumur gcc patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur is the Debian package rumur)" >&2
    exit 2
  fi
done

mkdir -p "$work"

# --------------------------------------------------------------------------
# Build and run one model, leaving its log in $work/NAME.log
# --------------------------------------------------------------------------
check() {
  local name=$1
  local source=$2

  rumur --threads "$threads" --deadlock-detection stuttering \
        --output "$work/$name.c" "$source"
  gcc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  local status=0
  local start=$SECONDS
  "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  local explored
  explored=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | xargs || true)
  printf '%-32s exit %d  %4d s  %s\n' "$name" "$status" "$seconds" "${explored:-no state count}"
  return "$status"
}

failed=0

# --------------------------------------------------------------------------
# The models themselves
# --------------------------------------------------------------------------
for model in messages manager; do
  if check "$model" "$models/$model.m" && grep -q 'No error found' "$work/$model.log"; then
    :
  else
    echo "run.sh: $model.m failed, see $work/$model.log" >&2
    failed=1
  fi
done

# --------------------------------------------------------------------------
# Broken variants must fail with the error they name
# --------------------------------------------------------------------------
shopt -s nullglob
variants=("$cases"/*.patch)
if (( ${#variants[@]} == 0 )); then
  echo "run.sh: no broken variants in $cases" >&2
  failed=1
fi

for variant in "${variants[@]}"; do
  name=$(basename "$variant" .patch)
  model=$(sed -n 's/^Model: *//p' "$variant")
  expect=$(sed -n 's/^Expect: *//p' "$variant")
  if [[ -z $model || -z $expect ]]; then
    echo "run.sh: $variant lacks its Model or Expect line" >&2
    failed=1
    continue
  fi

  cp "$models/$model" "$work/$name.m"
  if ! patch --quiet --no-backup-if-mismatch "$work/$name.m" "$variant"; then
    echo "run.sh: $variant no longer applies to $model" >&2
    failed=1
    continue
  fi

  if check "$name" "$work/$name.m"; then
    echo "run.sh: broken variant $name passed" >&2
    failed=1
  elif ! grep -qF "$expect" "$work/$name.log"; then
    echo "run.sh: broken variant $name failed without '$expect'" >&2
    failed=1
  fi
done

if (( failed )); then
  echo "SLOT MODELS FAIL"
  exit 1
fi
echo "SLOT MODELS PASS"
