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

# Function: RTL, benches, coverage, mutants. These use one or two threads
# each, so they run beside the flows, which take eight.
(
  step "tile function" signoff run signoff/cnoc_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"
  step "fabric function" signoff run signoff/cnoc_fabric.toml --only lock,design,bench,coverage,mutants --out "$out/fabric_function"
  step "simulator benches" make sim-tile sim-fabric sim-tile-cases sim-fabric-cases
  echo "function steps: $passed $failed ${failures[*]}"
) > "$out/function.txt" 2>&1 &
function_pid=$!

# Tile flow at full size, through detailed routing
step "tile flow" make tile-final tile-abstract
step "tile route gate" make tile-route-gate
step "tile floorplan targets" make tile-check-floorplan tile-vt-share
step "tile pin band and abstract" make tile-check-band tile-check-abstract
step "tile early" signoff run signoff/cnoc_tile.toml --early build/cnoc_tile/3_place.def --out "$out/tile_early"
step "tile equivalence" make tile-equiv

# Fabric flow at full size, through detailed routing
step "fabric flow" make fabric-final
step "fabric route gate" make fabric-route-gate
step "fabric floorplan targets" make fabric-check-floorplan fabric-vt-share fabric-bumps
step "fabric early" signoff run signoff/cnoc_fabric.toml --early build/cnoc_fabric/3_place.def --out "$out/fabric_early"
step "fabric equivalence" make fabric-equiv
# A miss of flat timing passes only while signoff/pending lists it
step "fabric flat timing" bash -c 'make fabric-flat-timing || { grep -q "^fabric_flat_timing " signoff/pending && echo "fabric flat timing: listed miss in signoff/pending"; }'

# Own checks shown failing on their bad inputs
step "own check cases" make tile-check-cases tile-check-abstract-case fabric-check-cases route-gate-case \
  tile-equiv-case fabric-flat-timing-case tile-ir-copies-case tile-clock-slew-case timing-excerpts-case

# Function checks of both levels, collected at the end
wait "$function_pid"
grep -v '^function steps:' "$out/function.txt"
read -r _ _ function_passed function_failed function_failures < <(grep '^function steps:' "$out/function.txt" || echo "function steps: 0 1 function")
passed=$((passed + function_passed))
failed=$((failed + function_failed))
[ -z "$function_failures" ] || failures+=($function_failures)

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
