#!/bin/bash
# Builds both levels' layouts once, signs off each level at both grades whole (cfg_tile, cfg_top at 1.5 GHz,
# cfg_tile_1600, cfg_top_1600 at 1.6 GHz), then runs the project's own checks at both grades; only a pass of every
# step passes
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/make_signoff
signoff=${SIGNOFF:-signoff}
record=${SIGNOFF_RECORD:-runs/make_signoff.rst}
make_cmd=(make --no-print-directory)

rm -rf "$out"
mkdir -p "$out/logs"
steps=$out/steps.tsv
: > "$steps"
failed=0

# STEPS
# One step is one command with its own log. A step that cannot start because the build failed is a failure.
step() {
  local name=$1
  shift
  local log=$out/logs/$name.log start status verdict
  start=$(date +%s)
  echo "make signoff: $name"
  "$@" > "$log" 2>&1
  status=$?
  verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  printf '%s\t%s\t%s\t%s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "$log" >> "$steps"
  echo "make signoff: $name $verdict ($(( $(date +%s) - start )) s, exit $status)"
  [ $verdict = PASS ] || failed=1
  [ $verdict = PASS ]
}

not_run() {
  printf '%s\t%s\t%s\t%s\n' "$1" "FAIL" 0 "not run: $2" >> "$steps"
  echo "make signoff: $1 FAIL (not run: $2)"
  failed=1
}

# Only SIGNOFF PASS passes: OPEN and PARTIAL exit 0 too
signoff_level() {
  "$signoff" run "signoff/$1.toml" --record
  local status=$?
  [ -s "$build/signoff/$1/report.json" ] || { echo "no report.json"; return 1; }
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "$build/signoff/$1/report.json" \
    || { echo "verdict is not PASS"; return 1; }
  return $status
}

# BUILD
# Synthesis, both layouts to GDS with scan, clock trees, SLVT, routing and ECO stages, the tile's abstract and views,
# the bump map and the hand-off views
build_targets=(synth-cfg_tile final-cfg_tile abstract-cfg_tile synth-cfg_top final-cfg_top bump-cfg_top views)
if step build "${make_cmd[@]}" "${build_targets[@]}"; then
  built=1
else
  built=0
fi

# SIGN-OFF
# The tile before the top, since the top's levels check reads the tile's run, and the grades in turn
configs=(cfg_tile cfg_tile_1600 cfg_top cfg_top_1600)
for config in "${configs[@]}"; do
  if [ $built = 1 ]; then
    step "signoff-$config" signoff_level "$config"
  else
    not_run "signoff-$config" "the build failed"
  fi
done

# OWN CHECKS
# Flat timing runs func at both grades, shift and capture; the IR report is at 1.25 times peak power at 1.6 GHz
checks=(scan-shift-cfg_tile scan-shift-cfg_top reset-x reset-x-netlist flat-timing ir-report check-bumps
        check-floorplan-cfg_tile check-floorplan-cfg_top check-layout-cfg_tile check-layout-cfg_top prove-reset-bypass
        equivalence-cfg_tile equivalence-cfg_top check-tile-view)
for check in "${checks[@]}"; do
  if [ $built = 1 ]; then
    step "$check" "${make_cmd[@]}" "$check"
  else
    not_run "$check" "the build failed"
  fi
done

# RECORD
python3 scripts/signoff_record.py --steps "$steps" --build "$build" --out "$record" --levels "${configs[@]}" \
  --no-excerpt equivalence-cfg_tile equivalence-cfg_top \
  || { echo "make signoff: the record could not be written"; failed=1; }

echo
awk -F'\t' '{ printf "%-26s %-5s %6s s  %s\n", $1, $2, $3, $4 }' "$steps"
if [ $failed = 0 ]; then
  echo "make signoff: PASS, all four configurations SIGNOFF PASS and every own check passed"
else
  echo "make signoff: FAIL, see $out/logs"
fi
exit $failed
