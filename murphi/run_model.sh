#!/usr/bin/env bash
# ============================================================================
# run_model.sh : build and run one Murphi model variant
# ============================================================================
#
# Usage: run_model.sh MODEL.m NAME EXPECT BUILD_DIR THREADS TIMEOUT [CONST=VALUE ...]
# EXPECT is "pass", "fail" or "deadlock". A run that is expected to fail
# passes only when the verifier stops on a property, and a "deadlock" run
# only when that property is a deadlock, so a time-out, a crash or a compile
# error fails either way.

set -u -o pipefail

model=$1
name=$2
expect=$3
build=$4
threads=$5
timeout_s=$6
shift 6

case $expect in
  pass|fail|deadlock) ;;
  *) echo "MODEL $name FAIL (expectation $expect unknown)"; exit 1 ;;
esac

mkdir -p "$build"

# Variant source
cp "$model" "$build/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i -E "s/^( +${key} +): [^;]+;/\1: ${value};/" "$build/$name.m"
  if ! grep -qE "^ +${key} +: ${value};" "$build/$name.m"; then
    echo "MODEL $name FAIL (constant $key not found)"
    exit 1
  fi
done

# Verifier
if ! rumur --threads "$threads" --deadlock-detection stuck \
     -o "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
  echo "MODEL $name FAIL (rumur, see $build/$name.rumur.log)"
  exit 1
fi
if ! gcc -O2 -mcx16 -std=gnu11 -o "$build/$name" "$build/$name.c" -lpthread \
     > "$build/$name.cc.log" 2>&1; then
  echo "MODEL $name FAIL (compile, see $build/$name.cc.log)"
  exit 1
fi

# Check
start=$(date +%s)
timeout "$timeout_s" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -oE '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | awk '{print $1}')
verdict=$(sed -E 's/\x1b\[[0-9;]*m//g' "$build/$name.log" \
          | awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }')

if [ $status -eq 124 ]; then
  echo "MODEL $name FAIL (time-out after ${timeout_s} s)"
  exit 1
fi
if [ -z "$states" ]; then
  echo "MODEL $name FAIL (no state count in $build/$name.log, exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "MODEL $name PASS ($states states, ${seconds} s)"
    exit 0
  fi
  echo "MODEL $name FAIL ($verdict; $states states, ${seconds} s)"
  exit 1
fi

if [ $status -eq 0 ] || grep -q "No error found" "$build/$name.log"; then
  echo "MODEL $name FAIL (fault not detected; $states states, ${seconds} s)"
  exit 1
fi
if [ "$expect" = deadlock ] && [ "$verdict" != deadlock ]; then
  echo "MODEL $name FAIL (stopped on $verdict, not on a deadlock; $states states, ${seconds} s)"
  exit 1
fi
echo "MODEL $name PASS, fails as intended ($verdict; $states states, ${seconds} s)"
exit 0
