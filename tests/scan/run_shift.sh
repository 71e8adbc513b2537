#!/usr/bin/env bash
# ==============================================================================
#  run_shift.sh
#  Scan shift simulation of a stitched netlist
# ==============================================================================
# Usage: tests/scan/run_shift.sh NETLIST CHAINS_JSON OUTDIR
set -uo pipefail
cd "$(dirname "$0")/../.."

THREADS=${THREADS:-4}
COMPILE_LIMIT=${COMPILE_LIMIT:-1200}
RUN_LIMIT=${RUN_LIMIT:-300}

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

if [ $# -ne 3 ]; then
    fail "usage: run_shift.sh NETLIST CHAINS_JSON OUTDIR"
fi
netlist=$1
chains=$2
out=$3
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$out/models" || fail "cannot create $out"

# ------------------------------------------------------------------------------
#  Chain lengths
# ------------------------------------------------------------------------------
# A chain that lists its flops must list exactly its length of them.
plusargs=$(python3 - "$chains" <<'PYTHON'
import json
import sys

chains = json.load(open(sys.argv[1]))["chains"]
if sorted(chain["chain"] for chain in chains) != list(range(8)):
    sys.exit("the list must hold chains 0 to 7")
for chain in chains:
    length = chain["length"]
    if not isinstance(length, int) or length < 1:
        sys.exit("chain %d has no valid length" % chain["chain"])
    if "flops" in chain and len(chain["flops"]) != length:
        sys.exit("chain %d lists %d flops for length %d" % (chain["chain"], len(chain["flops"]), length))
    print("+length%d=%d" % (chain["chain"], length))
PYTHON
) || fail "unreadable chain list $chains"

# ------------------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------------------
# Standard cells come from the kit's Liberty functions; the clock gate has a
# state table that read_liberty skips, so its model is written by hand. The
# SRAM macros feed no chain and are left as empty shells.
kit_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
kit_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=$(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+ ' "$netlist" | sort -u)
macro_libs=""
for macro in $macros; do
    [ -f "$kit_sram/${macro}_typ_1p20V_25C.lib" ] || fail "no Liberty for $macro"
    macro_libs="$macro_libs read_liberty -lib $kit_sram/${macro}_typ_1p20V_25C.lib;"
done
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit_cells; write_verilog -noattr $out/models/cells.v" \
    > "$out/models.log" 2>&1 || fail "cell models, see $out/models.log"
TMPDIR=/tmp yosys -q -p "$macro_libs write_verilog -noattr -blackboxes $out/models/macros.v" \
    >> "$out/models.log" 2>&1 || fail "macro shells, see $out/models.log"

# ------------------------------------------------------------------------------
#  Compile
# ------------------------------------------------------------------------------
# The model is built again only when the level, the netlist or a source
# changes. The level's name is its top module.
top=${PPD_LEVEL:-ppd}
sources=(tests/scan/ppd_shift_tb.sv tests/scan/sg13g2_slgcp_1.v "$out/models/cells.v" "$out/models/macros.v" "$netlist")
stamp=$( { echo "$top"; cat "${sources[@]}"; } | sha256sum | cut -c1-64)
binary=$out/obj/Vppd_shift_tb
start=$SECONDS
if [ -x "$binary" ] && [ "$stamp" = "$(cat "$out/obj/stamp" 2>/dev/null)" ]; then
    echo "model unchanged, compile skipped"
else
    rm -rf "$out/obj"
    if ! timeout "$COMPILE_LIMIT" verilator --binary --timing -j "$THREADS" -O1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-UNOPTFLAT -Wno-LATCH -Wno-MULTIDRIVEN \
        --top-module ppd_shift_tb --Mdir "$out/obj" -CFLAGS -O1 "+define+SHIFT_DUT=$top" \
        "${sources[@]}" > "$out/compile.log" 2>&1; then
        tail -n 20 "$out/compile.log"
        fail "compile failed or passed $COMPILE_LIMIT s, see $out/compile.log"
    fi
    echo "$stamp" > "$out/obj/stamp"
    echo "compiled in $((SECONDS - start)) s"
fi

# ------------------------------------------------------------------------------
#  Shift
# ------------------------------------------------------------------------------
start=$SECONDS
# shellcheck disable=SC2086
timeout "$RUN_LIMIT" "$binary" $plusargs > "$out/shift.log" 2>&1
status=$?
echo "simulated in $((SECONDS - start)) s"
grep -E '^(chain|shift)' "$out/shift.log"
[ $status -eq 124 ] && fail "simulation passed $RUN_LIMIT s"
[ $status -ne 0 ] && fail "simulation exited with $status, see $out/shift.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/shift.log" | tail -n 1)
case "$verdict" in
    "SCAN PASS")
        echo "SCAN PASS"
        ;;
    "SCAN FAIL"*)
        echo "$verdict"
        exit 1
        ;;
    *)
        fail "no verdict in $out/shift.log"
        ;;
esac
