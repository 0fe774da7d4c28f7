#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${UPSET_DIR:-build/tests/upset}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DCOYOTE_RDO_PROBES --x-initial unique --x-assign unique \
    --top-module coyote_rdo_upset_tb --Mdir "$out/obj" -o upset -Itb -Irtl \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.v $rtl tb/coyote_rdo_tb.sv tests/upset_tb.sv \
    > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; exit 1; }

"$out/obj/upset" +test=order +period_ns=8.51 > "$out/run.log" 2>&1 || true
grep -E '^(upset|ERROR|BENCH|probes:|link order)' "$out/run.log"

injected=$(sed -n 's/^upset injection: \([0-9]*\) upsets injected$/\1/p' "$out/run.log")
if [ "${injected:-0}" -ne 40 ]; then
    echo "upset injection: $injected of 40 upsets were injected"
    exit 1
fi
if grep -q 'BENCH FAIL' "$out/run.log" || [ "$(grep -v '^- ' "$out/run.log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "upset injection: FAIL"
    exit 1
fi
echo "upset injection: PASS"
