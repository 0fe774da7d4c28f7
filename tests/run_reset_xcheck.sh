#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_DIR:-build/tests/reset_xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_xcheck_tb -Irtl \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.v $rtl tests/reset_xcheck_tb.v
vvp -n "$out/sim" | tee "$out/run.log"
grep -q '^RESET XCHECK PASS$' "$out/run.log"
