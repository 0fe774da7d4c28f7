#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The bench with its internal probes: the latency figures and the allocator's
# exact order. Sign-off builds the same bench without them.
out=${PROBES_DIR:-build/tests/probes}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

fail() {
    echo "probes: $*"
    echo "probes: FAIL"
    exit 1
}

verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DCOYOTE_RDO_PROBES --x-initial unique --x-assign unique \
    --top-module coyote_rdo_tb --Mdir "$out/obj" -o bench -Itb -Irtl \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.v $rtl tb/coyote_rdo_tb.sv \
    > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; fail "the bench did not build"; }

# RUNS
# Every run of the sign-off bench, with its plusargs from design.json.
failed=0
index=0
while IFS= read -r plusargs; do
    log=$out/run_$index.log
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" $plusargs +period_ns=8.51 > "$log" 2>&1 || true
    verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS $plusargs"
    else
        echo "FAIL $plusargs: $(grep -m 3 -E '^(ERROR|BENCH FAIL)' "$log" | tr '\n' ' ')"
        failed=1
    fi
    index=$((index + 1))
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
[ "$index" -gt 0 ] || fail "design.json lists no bench runs"

# LATENCY
grep -h '^FIGURE \(stop_to_fifo_write\|grant_to_first_byte\)_cycles' "$out"/run_*.log || true
write=$(sed -n 's/^FIGURE stop_to_fifo_write_cycles \([0-9]*\)$/\1/p' "$out"/run_*.log | sort -n | tail -1)
grant=$(sed -n 's/^FIGURE grant_to_first_byte_cycles \([0-9]*\)$/\1/p' "$out"/run_*.log | sort -n | tail -1)
[ -n "$write" ] || fail "no run printed FIGURE stop_to_fifo_write_cycles"
[ -n "$grant" ] || fail "no run printed FIGURE grant_to_first_byte_cycles"
[ "$write" -le 8 ] || fail "stop bit to FIFO write takes $write cycles, more than 8"
[ "$grant" -le 5 ] || fail "grant to first link byte takes $grant cycles, more than 5"

[ "$failed" -eq 0 ] || fail "a bench run failed"
echo "probes: PASS"
