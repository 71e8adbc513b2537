#!/usr/bin/env bash
# ==============================================================================
#  ppd_netlist.sh
#  Compares a synthesized ppd netlist with run r22's
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/1_synth.v}
reference=tests/equivalence/ppd_r22_1_synth.sha256

fail() {
    echo "FAIL ppd-netlist: $*"
    exit 1
}

# ------------------------------------------------------------------------------
#  Reference and netlist
# ------------------------------------------------------------------------------
[ -r "$reference" ] || fail "reference $reference missing"
expected=$(awk 'NR == 1 { print $1 }' "$reference")
[[ "$expected" =~ ^[0-9a-f]{64}$ ]] || fail "reference $reference holds no sha256"

[ -s "$netlist" ] || fail "netlist $netlist missing or empty"
grep -q '^module ppd(' "$netlist" || fail "netlist $netlist has no module ppd"
actual=$(sha256sum "$netlist" | awk '{ print $1 }')
[[ "$actual" =~ ^[0-9a-f]{64}$ ]] || fail "sha256sum gave no digest for $netlist"

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
# Synthesis is deterministic, so equal RTL gives an equal file. A difference
# is a change of ppd until an equivalence proof of the two netlists (eqy, or
# yosys-abc dsec on both) shows otherwise.
if [ "$actual" = "$expected" ]; then
    echo "PASS ppd-netlist: $netlist equals run r22's netlist (sha256 $actual)"
    exit 0
fi
fail "$netlist differs from run r22's netlist (sha256 $actual, run r22 $expected)"
