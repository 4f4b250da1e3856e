#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()
lanes=()

# One step: a name, then the command; its log goes to build/ci
step() {
  local name=$1
  shift
  local log="$out/${name// /_}.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF " "$log" | tail -n 40 || true
}

# A lane: a name, then a function of steps, run in the background. Its
# output and its counts go to build/ci/lane_NAME.txt.
lane() {
  local name=$1
  shift
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "lane steps: $passed $failed ${failures[*]}"
  ) > "$out/lane_$name.txt" 2>&1 &
  lanes+=("$name:$!")
}

# Waits for every lane and adds its counts; a lane that left no counts
# fails under its own name
collect() {
  local entry name
  for entry in "${lanes[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    grep -v '^lane steps:' "$out/lane_$name.txt"
    read -r _ _ lane_passed lane_failed lane_failures < <(grep '^lane steps:' "$out/lane_$name.txt" || echo "lane steps: 0 1 lane_$name")
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    [ -z "$lane_failures" ] || failures+=($lane_failures)
  done
  lanes=()
}

# Function: RTL, benches, coverage, mutants. These use one to four threads
# each, so they run beside the flows, which take eight.
tile_function() {
  step "tile function" signoff run signoff/cnoc_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"
}
fabric_function() {
  step "fabric function" signoff run signoff/cnoc_fabric.toml --only lock,design,bench,coverage,mutants --out "$out/fabric_function"
}
simulator_benches() {
  step "simulator benches" make sim-tile sim-fabric sim-command-skew sim-tile-cases sim-fabric-cases \
    sim-command-skew-case
}
lane tile_function tile_function
lane fabric_function fabric_function
lane simulator_benches simulator_benches

# Tile flow at full size, through detailed routing; its checks, and the
# bad-input cases that need only the tile or no layout, run beside the
# fabric flow
step "tile flow" make tile-final tile-abstract
tile_checks() {
  step "tile route gate" make tile-route-gate
  step "tile floorplan targets" make tile-check-floorplan tile-vt-share
  step "tile pin band and abstract" make tile-check-band tile-check-abstract
  step "tile early" signoff run signoff/cnoc_tile.toml --early build/cnoc_tile/3_place.def --out "$out/tile_early"
  step "tile equivalence" make tile-equiv
  step "tile check cases" make tile-check-cases tile-check-abstract-case route-gate-case congestion-gate-case \
    tile-equiv-case tile-ir-copies-case tile-clock-slew-case timing-excerpts-case
}
lane tile_checks tile_checks

# Fabric flow at full size, through detailed routing. The checks of the
# placed layout run beside the rest of the flow, and those of the final
# layout side by side after it.
step "fabric placement" make fabric-place
fabric_placed_checks() {
  step "fabric early" signoff run signoff/cnoc_fabric.toml --early build/cnoc_fabric/3_place.def --out "$out/fabric_early"
  step "fabric check cases" make fabric-check-cases
}
lane fabric_placed_checks fabric_placed_checks
step "fabric flow" make fabric-final
fabric_checks() {
  step "fabric route gate" make fabric-route-gate
  step "fabric floorplan targets" make fabric-check-floorplan fabric-vt-share fabric-bumps
}
fabric_equivalence() {
  step "fabric equivalence" make fabric-equiv
}
# A miss of flat timing passes only while signoff/pending lists it; the
# check's bad-input case follows it
fabric_flat_timing() {
  step "fabric flat timing" bash -c 'make fabric-flat-timing || { grep -q "^fabric_flat_timing " signoff/pending && echo "fabric flat timing: listed miss in signoff/pending"; }'
  step "fabric flat timing case" make fabric-flat-timing-case
}
lane fabric_checks fabric_checks
lane fabric_equivalence fabric_equivalence
lane fabric_flat_timing fabric_flat_timing

# Every lane, collected at the end
collect

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed ($SECONDS s)"
[ "$failed" -eq 0 ]
