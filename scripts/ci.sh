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

# Tile flow at full size, through detailed routing
step "tile flow" make tile-final tile-abstract
step "tile route gate" make tile-route-gate
step "tile floorplan targets" make tile-check-floorplan tile-vt-share
step "tile early" signoff run signoff/cnoc_tile.toml --early build/cnoc_tile/3_place.def --out "$out/tile_early"
step "tile equivalence" make tile-equiv

# Fabric flow at full size, through detailed routing
step "fabric flow" make fabric-final
step "fabric route gate" make fabric-route-gate
step "fabric floorplan targets" make fabric-check-floorplan fabric-vt-share fabric-bumps
step "fabric early" signoff run signoff/cnoc_fabric.toml --early build/cnoc_fabric/3_place.def --out "$out/fabric_early"
step "fabric equivalence" make fabric-equiv
step "fabric flat timing" make fabric-flat-timing

# Own checks shown failing on their bad inputs
step "own check cases" make tile-check-cases fabric-check-cases route-gate-case tile-equiv-case \
  fabric-flat-timing-case fabric-ir-per-copy-case

# Function: RTL, benches, coverage, mutants; after the flows, so the benches
# run on an idle machine and keep to their time
step "tile function" signoff run signoff/cnoc_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"
step "fabric function" signoff run signoff/cnoc_fabric.toml --only lock,design,bench,coverage,mutants --out "$out/fabric_function"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
