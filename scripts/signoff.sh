#!/usr/bin/env bash
# ==============================================================================
# signoff.sh    Whole sign-off of both levels and the own checks
# ==============================================================================

# Runs every step even when an earlier one fails, and exits non-zero if a
# step failed that signoff/pending does not list. Each step's log is in
# build/signoff/own/.
set -u
cd "$(dirname "$0")/.."

JOBS=${SIGNOFF_JOBS:-8}
PYTHON=${PYTHON_EXE:-python3}
# LANE_RUN and TOP_RUN name the sign-off runs to make and read; OWN_ONLY=1
# reads existing runs and makes only the own checks. RELEASE=1 runs the
# sign-off command with its release bars (--release), under which nothing
# may be open and the figures must match runs/signoff.csv, which a run of
# its own (--record) writes first.
OUT=${OWN_OUT:-build/signoff/own}
LANE_RUN=${LANE_RUN:-build/signoff/rast_lane}
TOP_RUN=${TOP_RUN:-build/signoff/rast_top}
LANE_RESULTS=build/flow/orfs/results/sky130hd/rast_lane/base
TOP_RESULTS=build/flow/orfs/results/sky130hd/rast_top/base
mkdir -p "$OUT"

failed=()
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "   passed ($OUT/$name.log)"
  else
    echo "   FAILED ($OUT/$name.log)"
    tail -5 "$OUT/$name.log" | sed 's/^/   /'
    failed+=("$name")
  fi
}

# Own checks that read neither level's sign-off run go in the background
# from the start, each with its exit status in NAME.rc, and are judged after
# the rest; a missing status is a failure.
early=()
early_step() {
  local name=$1
  shift
  rm -f "$OUT/$name.rc"
  ( "$@" > "$OUT/$name.log" 2>&1; echo $? > "$OUT/$name.rc" ) &
  early+=("$name")
}

early_step floorplan_lane openroad -no_init -exit -python scripts/check_floorplan.py rast_lane \
  "$LANE_RESULTS/6_final.odb"
early_step floorplan_top openroad -no_init -exit -python scripts/check_floorplan.py rast_top \
  "$TOP_RESULTS/6_final.odb"
early_step reset_check bash scripts/reset_check.sh
early_step pll_views "$PYTHON" scripts/pll_views_check.py
early_step frame_run "$PYTHON" scripts/frame_run.py --out build/frame_run

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

# The lane first: the top's levels check reads the lane's run.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
if [ "${OWN_ONLY:-0}" != 1 ]; then
  step signoff_lane signoff run signoff/rast_lane.toml -j "$JOBS" --out "$LANE_RUN" "${release[@]}"
  step signoff_top  signoff run signoff/rast_top.toml  -j "$JOBS" --out "$TOP_RUN" "${release[@]}"
fi

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

step ir_sum "$PYTHON" scripts/ir_sum.py "$LANE_RUN/report.json" "$TOP_RUN/report.json"
step flat_timing bash scripts/flat_timing.sh "$LANE_RUN" "$TOP_RUN" "$OUT/flat_timing"
step flat_timing_excerpt "$PYTHON" scripts/flat_timing_excerpt.py "$OUT/flat_timing" \
  --out "$OUT/flat_timing_excerpt.txt"
step clock_tree bash scripts/flat_timing.sh --clock-tree "$LANE_RUN" "$TOP_RUN" "$OUT/clock_tree"
step scan_shift bash scripts/scan_shift.sh "$LANE_RUN/layout/final.v" "$TOP_RUN/layout/final.v"

wait
for name in "${early[@]}"; do
  echo "== $name"
  if [ "$(cat "$OUT/$name.rc" 2>/dev/null)" = 0 ]; then
    echo "   passed ($OUT/$name.log)"
  else
    echo "   FAILED ($OUT/$name.log)"
    tail -5 "$OUT/$name.log" | sed 's/^/   /'
    failed+=("$name")
  fi
done

# A failed own check that signoff/pending lists is open, as the sign-off
# command's pending items are, and the run then exits 0 and says so. Under
# RELEASE=1 nothing may be open.
listed=()
unlisted=()
for name in "${failed[@]}"; do
  if [ "${RELEASE:-0}" != 1 ] && grep -q "^$name " signoff/pending; then
    listed+=("$name")
  else
    unlisted+=("$name")
  fi
done

echo
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff.sh: every step passed"
elif [ ${#unlisted[@]} -eq 0 ]; then
  echo "signoff.sh: OPEN, ${#listed[@]} steps failed, each listed in signoff/pending: ${listed[*]}"
else
  echo "signoff.sh: ${#failed[@]} steps failed: ${failed[*]}; not in signoff/pending: ${unlisted[*]}"
  exit 1
fi
