#!/bin/bash
# Builds both outlines' layouts once, signs off all six configurations whole, then runs the project's own checks on
# both outlines; only a pass of every step passes
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
rows_build=build/rows
out=$build/make_signoff
signoff=${SIGNOFF:-signoff}
signoff_cores=${SIGNOFF_CORES:-4}
record=${SIGNOFF_RECORD:-runs/make_signoff.rst}
stacks_make=(make --no-print-directory OUTLINE=stacks BUILD="$build")
rows_make=(make --no-print-directory OUTLINE=rows BUILD="$rows_build")

rm -rf "$out"
mkdir -p "$out/logs/rows"
steps=$out/steps.tsv
: > "$steps"

# STEPS
# One step is one command with its own log. Steps run side by side append to the list as they end, so the verdict
# is read from the list. A step that cannot start because the build failed is a failure.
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
  [ $verdict = PASS ]
}

not_run() {
  printf '%s\t%s\t%s\t%s\n' "$1" "FAIL" 0 "not run: $2" >> "$steps"
  echo "make signoff: $1 FAIL (not run: $2)"
}

passed() {
  awk -F'\t' -v name="$1" '$1 == name && $2 == "PASS" { found = 1 } END { exit !found }' "$steps"
}

# Only SIGNOFF PASS passes: OPEN and PARTIAL exit 0 too. Runs side by side share runs/signoff.csv, which the
# sign-off command locks while it writes its rows.
signoff_level() {
  "$signoff" run "signoff/$1.toml" --record -j "$signoff_cores"
  local status=$?
  [ -s "build/signoff/$1/report.json" ] || { echo "no report.json"; return 1; }
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$1/report.json" \
    || { echo "verdict is not PASS"; return 1; }
  return $status
}

# BUILD
# Synthesis, both layouts to GDS with scan, clock trees, SLVT, routing and ECO stages, the tile's abstract and views,
# the bump map and the hand-off views, for both outlines side by side at 4 threads each
build_targets=(synth-cfg_tile final-cfg_tile abstract-cfg_tile synth-cfg_top final-cfg_top bump-cfg_top views)
step build "${stacks_make[@]}" "${build_targets[@]}" &
step rows/build "${rows_make[@]}" "${build_targets[@]}" &
wait

# SIGN-OFF
# The three tiles first, side by side, since a top's levels check reads its tile's run; then the three tops, side by
# side as well. Each run takes SIGNOFF_CORES cores. A configuration whose outline did not build is not run. Memory
# bounds the overlap: a whole tile run on 4 cores peaked at 13.2 GB, and two whole top runs on 4 cores each held
# 19 GB between them with the machine's other work, so a run starts only once the machine has 14 GB (tile) or 20 GB
# (top) available, and SIGNOFF_STAGGER seconds after the one before, to keep the early peaks of runs apart. Most of a
# top's run is one core's work in its clocks and constraints checks, so three tops side by side take little longer
# than one.
signoff_tops=${SIGNOFF_TOPS:-3}
signoff_stagger=${SIGNOFF_STAGGER:-300}
signoff_config() {
  local build_step=build
  [[ $1 == *_rows ]] && build_step=rows/build
  if passed "$build_step"; then
    step "signoff-$1" signoff_level "$1"
  else
    not_run "signoff-$1" "the build failed"
  fi
}

available_gb() {
  awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo
}

start_signoff() {
  local config=$1 need_gb=$2 limit=$3
  while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do
    wait -n
  done
  if [ "$(jobs -rp | wc -l)" -gt 0 ]; then
    sleep "$signoff_stagger"
    while [ "$(jobs -rp | wc -l)" -gt 0 ] && [ "$(available_gb)" -lt "$need_gb" ]; do
      sleep 30
    done
  fi
  echo "make signoff: starting $config with $(available_gb) GB available"
  signoff_config "$config" &
}

for config in cfg_tile cfg_tile_1600 cfg_tile_rows; do
  start_signoff "$config" 14 3
done
wait
for config in cfg_top cfg_top_rows cfg_top_1600; do
  start_signoff "$config" 20 "$signoff_tops"
done
wait

# OWN CHECKS
# Stacks: flat timing runs func at both grades, shift and capture, and the IR report is at 1.25 times peak power at
# 1.6 GHz. Rows: func at 1.5 GHz, shift and capture, and the IR report at
# 1.25 times peak power at 1.5 GHz. The lists run one after the other, since flat timing alone takes 8 threads.
stacks_checks=(scan-shift-cfg_tile scan-shift-cfg_top reset-x reset-x-netlist flat-timing ir-report check-bumps
               check-floorplan-cfg_tile check-floorplan-cfg_top check-layout-cfg_tile check-layout-cfg_top prove-reset-bypass
               equivalence-cfg_tile equivalence-cfg_top check-tile-view)
rows_checks=(scan-shift-cfg_tile scan-shift-cfg_top reset-x-netlist flat-timing ir-report check-bumps
             check-floorplan-cfg_tile check-floorplan-cfg_top check-layout-cfg_tile check-layout-cfg_top
             equivalence-cfg_tile equivalence-cfg_top check-tile-view)
for check in "${stacks_checks[@]}"; do
  if passed build; then
    step "$check" "${stacks_make[@]}" "$check"
  else
    not_run "$check" "the build failed"
  fi
done
for check in "${rows_checks[@]}"; do
  if passed rows/build; then
    step "rows/$check" "${rows_make[@]}" "$check"
  else
    not_run "rows/$check" "the build failed"
  fi
done

# RECORD
python3 scripts/signoff_record.py --steps "$steps" --build "$build" --signoff build/signoff --out "$record" \
  --levels cfg_tile cfg_tile_1600 cfg_tile_rows cfg_top cfg_top_1600 cfg_top_rows \
  --no-excerpt equivalence-cfg_tile equivalence-cfg_top rows/equivalence-cfg_tile rows/equivalence-cfg_top \
  || { echo "make signoff: the record could not be written"; echo -e "record\tFAIL\t0\tsignoff_record.py" >> "$steps"; }

echo
awk -F'\t' '{ printf "%-32s %-5s %6s s  %s\n", $1, $2, $3, $4 }' "$steps"
expected=$(( 2 + 6 + ${#stacks_checks[@]} + ${#rows_checks[@]} ))
if [ "$(awk -F'\t' '$2 == "PASS"' "$steps" | wc -l)" -eq $expected ] && ! grep -q $'\tFAIL\t' "$steps"; then
  echo "make signoff: PASS, all six configurations SIGNOFF PASS and every own check passed on both outlines"
  exit 0
fi
echo "make signoff: FAIL, see $out/logs"
exit 1
