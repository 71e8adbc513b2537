#!/usr/bin/env bash
# ==============================================================================
#  signoff.sh
#  Whole sign-off run and the project's own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/own
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# $1 name, rest the command; output to build/own/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $((SECONDS - start)) s"
        tail -n 30 "$out/$name.log"
    fi
}

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
# Every stage from synthesis to the GDS; stages whose inputs are unchanged
# keep their checkpoints.
if ! make gds THREADS="$threads" 2>&1 | tee "$out/flow.log"; then
    echo "signoff: the flow stopped before the GDS"
    echo "0 passed, 1 failed"
    exit 1
fi

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------
# The first run writes runs/signoff.csv, against which later runs are held.
# RECORD=1 writes it again, for a run whose layout was meant to change.
record=()
if [ ! -f runs/signoff.csv ] || [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi
signoff run signoff/ppd.toml --out build/signoff/ppd -j "$threads" "${record[@]}" 2>&1 | tee "$out/signoff.log"
verdict=$(tail -n 1 "$out/signoff.log")
echo "signoff: $verdict"

# ------------------------------------------------------------------------------
#  Own checks
# ------------------------------------------------------------------------------
step utilization       make utilization THREADS=4
step utilization-case  make utilization-case THREADS=4
step chains            env CHAINS_INPUT=build/flow/final.odb CHAINS_REPORT=12_final_chains openroad -no_init -no_splash -exit flow/check_chains.tcl
step check-chains-case make check-chains-case THREADS=4
step scan-shift        tests/scan/run_shift.sh build/flow/final.v build/flow/reports/12_final_chains.json "$out/scan_shift"
step scan-shift-case   tests/scan/run_shift_case.sh build/flow/final.v build/flow/reports/12_final_chains.json "$out/scan_shift_case"
step xsim              make xsim XSIM_NETLIST=build/flow/final.v
step xsim-case         make xsim-case XSIM_NETLIST=build/flow/final.v
step clock-report      make clock-report THREADS=4
step clock-report-case make clock-report-case THREADS=4
step trunks-pass       make trunks TRUNKS_DB=build/flow/10_trunks.odb TRUNKS_TXT=build/flow/reports/trunks_pass.txt THREADS=4
step trunks            make trunks TRUNKS_DB=build/flow/final.odb THREADS=4
step trunks-case       make trunks-case THREADS=4
step trunks-spacing-case make trunks-spacing-case THREADS=4
step trunks-gate-case  make trunks-gate-case GATE_DB=build/flow/10_trunks.odb THREADS=4

if [ "$failed" -gt 0 ]; then
    echo "signoff: own checks failed: ${failures[*]}"
fi
echo "signoff: $verdict"
echo "$passed passed, $failed failed"

# The verdict line goes on with the level's name and counts.
[ "$failed" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS "* ]]
