#!/usr/bin/env bash
# ==============================================================================
#  ci.sh
#  Function, model, placement and early checks of both levels
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
start_all=$SECONDS

# $1 name, rest the command; output to build/ci/NAME.log, verdict and
# seconds to build/ci/NAME.status
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$out/$name.status"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "fail $((SECONDS - start))" > "$out/$name.status"
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Flow through placement and scan stitching, its checks and the early
# sign-off run of one level; $1 level, $2 its build folder.
level_flow() {
    local level=$1
    local build=$2
    step "$level.place"                make LEVEL="$level" stitch THREADS=4
    step "$level.check-floorplan"      make LEVEL="$level" check-floorplan THREADS=4
    step "$level.check-floorplan-case" make LEVEL="$level" check-floorplan-case THREADS=4
    step "$level.check-chains-case"    make LEVEL="$level" check-chains-case THREADS=4
    step "$level.scan-shift"           make LEVEL="$level" scan-shift
    step "$level.scan-shift-case"      make LEVEL="$level" scan-shift-case
    step "$level.utilization"          make LEVEL="$level" utilization THREADS=4
    step "$level.utilization-case"     make LEVEL="$level" utilization-case THREADS=4
    step "$level.early"                signoff run "signoff/$level.toml" --early "$build/8_stitch.odb" \
                                           --out "$out/$level.signoff-early" -j 4
}

# ------------------------------------------------------------------------------
#  Both levels side by side
# ------------------------------------------------------------------------------
# Each chain runs in the background; the sign-off runs keep their own
# output folders under build/ci.
jobs=()

step ppd.function signoff run signoff/ppd.toml --only lock,design,bench,coverage,mutants \
    --out "$out/ppd.signoff-function" -j 4 &
jobs+=($!)

step ppd_lane.function signoff run signoff/ppd_lane.toml --only lock,design,bench,coverage,mutants \
    --out "$out/ppd_lane.signoff-function" -j 4 &
jobs+=($!)

(
    step ppd.model-check      make model-check MODEL_BUILD="$out/model"
    step ppd_lane.model-check make model-check-lane MODEL_BUILD="$out/model_lane"
) &
jobs+=($!)

(
    level_flow ppd build/flow
    step ppd.netlist      make ppd-netlist
    step ppd.netlist-case make ppd-netlist-case
) &
jobs+=($!)

level_flow ppd_lane build/ppd_lane &
jobs+=($!)

wait "${jobs[@]}"

# ------------------------------------------------------------------------------
#  Verdicts
# ------------------------------------------------------------------------------
# A step that left no verdict failed.
expected=(ppd.netlist ppd.netlist-case)
for level in ppd ppd_lane; do
    for name in function model-check place check-floorplan check-floorplan-case check-chains-case \
        scan-shift scan-shift-case utilization utilization-case early; do
        expected+=("$level.$name")
    done
done

passed=0
failed=0
failures=()
for name in "${expected[@]}"; do
    verdict=none
    if [ -f "$out/$name.status" ]; then
        read -r verdict seconds < "$out/$name.status"
    fi
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "---- $name, last lines of $out/$name.log"
        tail -n 40 "$out/$name.log" 2>/dev/null || echo "ci: $name left no log"
    fi
done
for level in ppd ppd_lane; do
    if [ -f "$out/$level.function.log" ]; then
        echo "---- $level function"
        grep -E '^(PASS|FAIL|OPEN|N/A) ' "$out/$level.function.log" | tail -n 10
    fi
done

echo "ci: $((SECONDS - start_all)) s in all"
if [ "$failed" -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
