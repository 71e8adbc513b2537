#!/usr/bin/env bash
# =============================================================================
# run_lane_readside.sh
# Builds and runs the lane read side bench
# =============================================================================
# Usage: tests/unit/run_lane_readside.sh BUILD_DIR [SEED] [FRAMES] [bench plusargs]
set -euo pipefail

out=${1:?build folder}
seed=${2:-1}
frames=${3:-12}
shift $(( $# < 3 ? $# : 3 ))

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 "$root/tests/unit/ppd_lane_readside_case.py" --out "$out/case" --seed "$seed" --frames "$frames"

verilator --binary --timing -j 2 --assert --Mdir "$out/obj_dir" --top-module ppd_lane_readside_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY +define+FUNCTIONAL -o lane_readside_tb \
  "$root/tests/unit/ppd_lane_readside_tb.sv" \
  "$root/rtl/ppd_lane_readside.sv" "$root/rtl/ppd_lane_reader.sv" "$root/rtl/ppd_lane_pairs.sv" \
  "$root/rtl/ppd_lane_aligner.sv" "$root/rtl/ppd_clock_gate.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/verilator.log" 2>&1

"$out/obj_dir/lane_readside_tb" +case="$out/case" "$@" | tee "$out/run.log"
grep -q "^PASS ppd_lane_readside_tb" "$out/run.log"
