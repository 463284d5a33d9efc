#!/usr/bin/env bash
# ==========================================================================
# bench_random_start.sh  Every bench run from random initial values
# ==========================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/bench_random_start.sh [SEED]" >&2
  echo "       scripts/bench_random_start.sh case PATCH [SEED]" >&2
  echo "seeds: lantern harbor meadow" >&2
  exit 2
}

# Status 1 is kept for runs that ran and failed. Anything that stops the
# pass itself ends with status 2, so it can never pass for either.
trap 'echo "random_start: could not run (line $LINENO)" >&2; exit 2' ERR

declare -A seeds=([lantern]=5113 [harbor]=20477 [meadow]=918)

mode=rtl
patch_file=
if [ $# -ge 1 ] && [ "$1" = case ]; then
  [ $# -ge 2 ] || usage
  mode=case
  patch_file=$(realpath -m "$2")
  shift 2
fi
[ $# -le 1 ] || usage
seed_name=${1:-lantern}
[ -n "${seeds[$seed_name]:-}" ] || usage
seed=${seeds[$seed_name]}
jobs=${JOBS:-4}

cd "$(dirname "$0")/.."
repo=$PWD
work=$repo/build/random_start/$seed_name
if [ "$mode" = case ]; then
  work=$repo/build/random_start/$(basename "$patch_file" .patch)-$seed_name
fi
rm -rf "$work"
mkdir -p "$work"

# ==========================================================================
# Bench build
# ==========================================================================

# A patched case runs on a copy of the tracked files, so the files under
# test never change
source_root=$repo
if [ "$mode" = case ]; then
  [ -f "$patch_file" ] || { echo "random_start: missing $patch_file" >&2; exit 2; }
  source_root=$work/source
  mkdir -p "$source_root"
  git ls-files -z | xargs -0 cp --parents -t "$source_root"
  patch --quiet --batch --forward -p1 -d "$source_root" < "$patch_file"
fi

# The sign-off bench group builds the bench as sign-off runs it, and its
# own runs from zero initial values come with it
(cd "$source_root" && signoff run signoff/frc.toml --only design,bench --out "$work/signoff") \
  > "$work/signoff.log" 2>&1 || true
grep -E '^(PASS|FAIL|OPEN) +(design|bench)' "$work/signoff.log" || true
bench_dir=$work/signoff/bench
ls "$bench_dir"/run.*.log.cmd > /dev/null 2>&1 \
  || { tail -20 "$work/signoff.log" >&2; echo "random_start: no bench runs were built" >&2; exit 2; }

# ==========================================================================
# Runs from random initial values
# ==========================================================================

# Each run repeats its sign-off command with random initial values and the
# named seed in place of the fixed one
commands=$work/commands
: > "$commands"
for command_file in "$bench_dir"/run.*.log.cmd; do
  name=$(basename "$command_file" .log.cmd)
  command=$(cat "$command_file")
  case $command in
    *+verilator+seed+*) ;;
    *) echo "random_start: no seed in $command_file" >&2; exit 2 ;;
  esac
  command=$(sed -E "s/\\+verilator\\+seed\\+[0-9]+/+verilator+rand+reset+2 +verilator+seed+$seed/" <<< "$command")
  echo "$command > '$work/$name.log' 2>&1" >> "$commands"
done
echo "random_start: $(wc -l < "$commands") runs, seed $seed_name ($seed), $jobs at a time"
xargs -P "$jobs" -d '\n' -I{} bash -c '{} || true' < "$commands"

# ==========================================================================
# Verdict
# ==========================================================================

# A run passes when the bench says so and nothing fired: no assertion, no
# error and no watchdog
passed=0
failed=0
first_assertion=
for log in "$work"/run.*.log; do
  name=$(basename "$log" .log)
  name=${name#run.}
  armed=$(grep -m1 'RTL assertions armed' "$log" | sed 's/ RTL.*//' || true)
  assertion=$(grep -m1 'Assertion failed' "$log" || true)
  if [ -n "$assertion" ] && [ -z "$first_assertion" ]; then
    first_assertion="$name: $assertion"
  fi
  if grep -q '^BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "  pass  $name  armed at ${armed:-never}"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 -e 'Assertion failed' -e 'ERROR' -e '%Error' "$log" || tail -1 "$log")
    echo "  FAIL  $name  armed at ${armed:-never}: $reason"
  fi
done

if [ "$mode" = case ]; then
  if [ -n "$first_assertion" ]; then
    echo "random_start: patched RTL fired an assertion, as it must: $first_assertion"
    exit 0
  fi
  echo "random_start: patched RTL fired no assertion" >&2
  exit 1
fi

echo "random_start: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
