#!/bin/bash
# Builds release 1.3's layouts and the metal revision 0x02 of its top, signs off the tile and the changed top whole,
# then runs the project's own checks on them; only a pass of every step passes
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
# Synthesis, both layouts to GDS with scan, clock trees, routing and ECO stages, the tile's abstract and views,
# the bump map and the hand-off views; then the patched copy, the metal-only change of the top, the patched RTL
# synthesized again and the changed top's views
build_targets=(synth-cfg_tile final-cfg_tile abstract-cfg_tile synth-cfg_top final-cfg_top bump-cfg_top views
               eco-source eco-layout eco-synth eco-views)
if step build "${make_cmd[@]}" "${build_targets[@]}"; then
  built=1
else
  built=0
fi

# BASE
# The base layouts against release 1.3's DEFs, and the check's bad case
base_record=$out/base.txt
base_check() {
  { echo "Release 1.3's layouts"; echo "sha256sum -c eco/release_1.3.sha256 in $build:"; } > "$base_record"
  "${make_cmd[@]}" eco-base | tee -a "$base_record"
  local status=${PIPESTATUS[0]}
  { echo "release 1.3's sums:"; cat eco/release_1.3.sha256; } >> "$base_record"
  return "$status"
}
for check in base-release-1.3 eco-base-case; do
  if [ $built = 1 ]; then
    if [ $check = base-release-1.3 ]; then step "$check" base_check; else step "$check" "${make_cmd[@]}" "$check"; fi
  else
    not_run "$check" "the build failed"
  fi
done

# SIGN-OFF
levels=(cfg_tile cfg_top_eco)
for level in "${levels[@]}"; do
  if [ $built = 1 ]; then
    step "signoff-$level" signoff_level "$level"
  else
    not_run "signoff-$level" "the build failed"
  fi
done

# OWN CHECKS
# The tile's in the base build, the changed top's in the patched copy with the ECO's build folder
checks=(scan-shift-cfg_tile check-floorplan-cfg_tile check-layout-cfg_tile
        eco-scan-shift-cfg_top eco-reset-x eco-reset-x-netlist eco-flat-timing eco-ir-report eco-check-bumps
        eco-check-floorplan-cfg_top eco-floorplan-case eco-check-layout-cfg_top eco-prove-reset-bypass
        eco-equivalence eco-equivalence-case eco-gds-layers eco-gds-layers-case)
for check in "${checks[@]}"; do
  if [ $built = 1 ]; then
    step "$check" "${make_cmd[@]}" "$check"
  else
    not_run "$check" "the build failed"
  fi
done

# RECORD
python3 scripts/signoff_record.py --steps "$steps" --build "$build" --out "$record" --levels "${levels[@]}" --extra "$base_record" \
  --no-excerpt eco-equivalence \
  || { echo "make signoff: the record could not be written"; failed=1; }

echo
awk -F'\t' '{ printf "%-26s %-5s %6s s  %s\n", $1, $2, $3, $4 }' "$steps"
if [ $failed = 0 ]; then
  echo "make signoff: PASS, cfg_tile and cfg_top_eco SIGNOFF PASS and every own check passed"
else
  echo "make signoff: FAIL, see $out/logs"
fi
exit $failed
