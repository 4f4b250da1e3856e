#!/usr/bin/env bash
# ============================================================================
# equiv_run.sh : one netlist proved against the RTL
# ============================================================================

# Settings come from the environment, as tools/equiv.mk sets them
set -uo pipefail

fail() {
    echo "equiv $EQ_TOP: FAIL: $*"
    exit 1
}

EQ_TOP=${EQ_TOP:-?}
for name in EQ_TOP EQ_JOB EQ_NETLIST EQ_WORK EQ_SOURCES EQ_LIBS EQ_STAGES EQ_REMOVE_PORTS \
            EQ_THREADS EQ_BUDGET_S EQ_EXPECT; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -r "$EQ_NETLIST" ] || fail "no netlist $EQ_NETLIST"
[ -d "$EQ_STAGES" ]  || fail "no synthesis stages in $EQ_STAGES"
[ -r "$EQ_JOB" ]     || fail "no job template $EQ_JOB"
case $EQ_EXPECT in
    equivalent) expect_status=0 ;;
    different)  expect_status=1 ;;
    *)          fail "EQ_EXPECT must be equivalent or different" ;;
esac
tools=$(dirname "$(realpath "$0")")

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs that lie in
# its working folder, so every path is resolved and inputs go one level down
mkdir -p "$EQ_WORK" || fail "cannot make $EQ_WORK"
work=$(realpath "$EQ_WORK")
inputs=$work/inputs
rm -rf "$inputs" "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out \
       "$work"/ref.log "$work"/summary.txt
mkdir -p "$inputs"

libs=()
for lib in $EQ_LIBS; do
    [ -r "$lib" ] || fail "no library $lib"
    libs+=("$(realpath "$lib")")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

reference=$inputs/${EQ_TOP}_ref.v
findings=$inputs/${EQ_TOP}_ref.findings
ref_options=()
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for port in $EQ_REMOVE_PORTS; do
    ref_options+=(--remove-port "$port")
done

gatesyn ref --top "$EQ_TOP" "${ref_options[@]}" -o "$reference" --findings "$findings" \
    $EQ_SOURCES > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "reference not written"; }
[ -s "$reference" ] || fail "empty reference"
if grep -q '^stop' "$findings"; then
    grep '^stop' "$findings"
    fail "reference stopped"
fi

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

netlist=$inputs/${EQ_TOP}_net.v
tclsh "$tools/equiv_netlist.tcl" "$EQ_NETLIST" "$netlist" "$EQ_TOP" $EQ_REMOVE_PORTS || fail "netlist copy"
if [ -n "${EQ_BAD_GATE:-}" ]; then
    tclsh "$tools/equiv_bad_gate.tcl" "$netlist" "$netlist" $EQ_BAD_GATE || fail "bad netlist"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

liberty=$(printf "'%s', " "${libs[@]}")
liberty="[${liberty%, }]"
hints="'$(realpath "$EQ_STAGES")'"
sed -e "s#@LIBERTY@#$liberty#" -e "s#@HINTS@#$hints#" \
    -e "s#@THREADS@#$EQ_THREADS#" -e "s#@BUDGET@#$EQ_BUDGET_S#" "$EQ_JOB" > "$work/job.yaml"
if grep -q '@[A-Z]*@' "$work/job.yaml"; then
    fail "placeholder left in $work/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# A hang past the budget and its margin is ended and counts as a failure
start=$(date +%s)
(cd "$work" && timeout $((EQ_BUDGET_S + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
elapsed=$(( $(date +%s) - start ))

case $status in
    0)   meaning="equivalent" ;;
    1)   meaning="not equivalent" ;;
    2)   meaning="no answer" ;;
    3)   meaning="netlist refused" ;;
    4)   meaning="job, library or reference refused" ;;
    5)   meaning="checker could not run" ;;
    124) meaning="ended after $((EQ_BUDGET_S + 120)) s" ;;
    *)   meaning="unknown exit" ;;
esac
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -n 1)
{
    echo "top       $EQ_TOP"
    echo "netlist   $(realpath "$EQ_NETLIST")${EQ_BAD_GATE:+ (changed: $EQ_BAD_GATE)}"
    echo "exit      $status ($meaning)"
    echo "wall      $elapsed s of $EQ_BUDGET_S"
    echo "findings  $(cut -d' ' -f1 "$findings" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')"
    echo "${verdict:-Verdict: none printed}"
} | tee "$work/summary.txt"
grep 'diagnosis:' "$work/eqcheck.out" | head -n 8

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------

# Only the expected exit with a matching verdict line passes; anything else,
# a missing verdict included, fails
[ "$status" -eq "$expect_status" ] || fail "exit $status ($meaning), expected $expect_status"
case $expect_status in
    0) pattern='^Verdict: EQUIVALENT (exit 0)' ;;
    1) pattern='^Verdict: NOT-EQUIVALENT (exit 1)' ;;
esac
echo "$verdict" | grep -q "$pattern" || fail "verdict line does not match exit $status"
case $expect_status in
    0) echo "equiv $EQ_TOP: PASS: netlist equivalent to the RTL in $elapsed s" ;;
    1) echo "equiv $EQ_TOP: PASS: changed netlist found not equivalent in $elapsed s" ;;
esac
