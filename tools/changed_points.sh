#!/usr/bin/env bash
# ==========================================================================
# changed_points.sh  Endpoints whose function a netlist change alters
# ==========================================================================

# Compares two synthesized netlists register by register with eqcheck.
# Registers that one side lacks are cut to inputs on both sides by
# eco/p3/cones.py. eqcheck names at most 16 differing points a run, so
# each run's points are cut as well and the comparison is repeated until
# the rest is proved equal. The points go to OUT, one a line.

set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: tools/changed_points.sh OLD.v NEW.v WORK_DIR OUT" >&2
  exit 2
fi
command -v eqcheck > /dev/null || { echo "changed_points: eqcheck not found" >&2; exit 5; }

repo=$(cd "$(dirname "$0")/.." && pwd)
old=$(realpath "$1")
new=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
out=$(realpath -m "$4")
threads=${THREADS:-4}

: "${PDK_ROOT:?PDK_ROOT is not set}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2/lef
libs=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
lefs=(--lef "$platform/sg13g2_stdcell.lef")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libs+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
  lef=$platform/$macro.lef
  [ -f "$lef" ] || lef=$kit/sg13g2_sram/lef/$macro.lef
  lefs+=(--lef "$lef")
done

echo "# Endpoints changed from $(basename "$old") to $(basename "$new"), from eqcheck" > "$out"
for round in $(seq 1 100); do
  dir=$work/round_$round
  rm -rf "$dir" && mkdir -p "$dir/in"
  python3 "$repo/eco/p3/cones.py" cut --old "$old" --new "$new" "${lefs[@]}" --changed "$out" \
    --old-cut "$dir/in/golden.v" --new-cut "$dir/in/candidate.v" > "$dir/cut.log"
  status=0
  (cd "$dir" && eqcheck in/golden.v in/candidate.v --top frc "${libs[@]}" --paired \
      --clock core_clk --clock cap_clk --threads "$threads" --wall 900 \
      --report report.json --log eqcheck.log > eqcheck.out 2>&1) || status=$?
  case $status in
    0) echo "changed_points: the rest is equal after $round runs, $(grep -vc '^#' "$out") points changed"
       exit 0 ;;
    1) python3 - "$dir/report.json" >> "$out" <<'PY'
import json, sys
diagnosis = json.load(open(sys.argv[1]))["diagnosis"]
if diagnosis["undecided"] or not diagnosis["failing"]:
    sys.exit("changed_points: a difference without named points")
for point in diagnosis["failing"]:
    if point["golden"] != point["candidate"]:
        sys.exit(f"changed_points: {point['golden']} differs from {point['candidate']}")
    print(point["candidate"])
PY
       ;;
    *) tail -5 "$dir/eqcheck.out" >&2
       echo "changed_points: eqcheck gave no answer (status $status) in run $round" >&2
       exit 2 ;;
  esac
done
echo "changed_points: still differing after 100 runs" >&2
exit 2
