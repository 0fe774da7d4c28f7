#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/coyote_rdo}
out=${SCAN_SHIFT_DIR:-build/tests/scan_shift}
database=${SCAN_DB:-$build/stitch/stitch.odb}
chains=${SCAN_CHAINS:-$build/stitch/chains.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export TMPDIR=/tmp
mkdir -p "$out"
start=$(date +%s)

fail() {
    echo "scan shift: $*"
    echo "scan shift: FAIL"
    exit 1
}

# INPUTS
# The checkpoint is copied first, because the flow may rewrite it during the run.
for file in "$database" "$chains"; do
    [ -s "$file" ] || fail "$file is missing"
done
cp "$database" "$out/scan.odb"
cp "$chains" "$out/chains.txt"

# NETLIST AND TRACE
# SCAN_NETLIST takes a netlist from elsewhere and skips the trace. A cut link must fail chain 3:
#   mkdir -p build/tests/scan_shift_cut
#   perl -0pe 's/(\\u_xbar\.arrival\[3\]\.record\[12\]\$_DFF_PN0_ +\(.*?\.SCD\()[^)]*\)/${1}1\x27b0)/s' \
#       build/tests/scan_shift/coyote_rdo_scan.v > build/tests/scan_shift_cut/coyote_rdo_cut.v
#   SCAN_SHIFT_DIR=build/tests/scan_shift_cut SCAN_NETLIST=build/tests/scan_shift_cut/coyote_rdo_cut.v \
#       bash tests/run_scan_shift.sh
if [ -n "${SCAN_NETLIST:-}" ]; then
    [ -s "$SCAN_NETLIST" ] || fail "$SCAN_NETLIST is missing"
    netlist=$SCAN_NETLIST
else
    netlist=$out/coyote_rdo_scan.v
    rm -f "$netlist" "$out/traced.txt"
    SCAN_DB=$out/scan.odb SCAN_DIR=$out openroad -exit -no_init -no_splash -threads 4 \
        tests/write_scan_netlist.tcl > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "netlist or trace failed"; }
    grep -E '^(chain|spare)' "$out/netlist.log"
    cmp -s "$out/chains.txt" "$out/traced.txt" || fail "traced chains differ from $chains"
    echo "scan shift: traced chains match $chains"
fi

# CHAIN LENGTHS
count=$(grep -c '^chain ' "$out/chains.txt" || true)
[ "$count" -eq 8 ] || fail "$count chains in $chains, 8 expected"
plusargs=()
while read -r _ index _ _ length; do
    listed=$(awk -v chain="$index" '/^chain /{inside = ($2 == chain); next} inside && NF {n++} END {print n + 0}' "$out/chains.txt")
    [ "$listed" -eq "$length" ] || fail "chain $index lists $listed flops under a length of $length"
    plusargs+=("+length$index=$length")
done < <(grep '^chain ' "$out/chains.txt")

# CELL MODELS
# Functional models come from the Liberty. It has no function for the clock gates, so those
# are skipped here and sg13g2_slgcp_1 comes from tests/models.
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    write_verilog -noattr $out/cells.v" > /dev/null 2>&1 || fail "cell models failed, see $out/models.log"

# BUILD
sram=$kit/sg13g2_sram/verilog
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module coyote_rdo_scan_shift_tb --Mdir "$out/obj" -o scan_shift \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$out/cells.v" tests/models/sg13g2_slgcp_1.v "$netlist" tests/scan_shift_tb.sv \
    > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; fail "build failed"; }

# SHIFT
# Flop and latch states start random, and a second seed gives them other values, so that a
# bit which the pattern does not set is caught in a two-state simulator.
for seed in 1 2; do
    echo "seed $seed"
    status=0
    timeout 120 "$out/obj/scan_shift" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+$seed \
        > "$out/run_$seed.log" 2>&1 || status=$?
    grep -E '^(chain|scan shift|ERROR)' "$out/run_$seed.log" || true
    [ "$status" -eq 0 ] || fail "simulation with seed $seed stopped with status $status"
    [ "$(grep -c 'PASS$' "$out/run_$seed.log")" -eq 9 ] || fail "seed $seed did not pass every chain"
done

echo "scan shift: $(( $(date +%s) - start )) s"
echo "scan shift: PASS"
