source flow/settings.tcl
source flow/common.tcl

set out $build/scan
file mkdir $out

load_checkpoint $build/floorplan/floorplan.odb

# SCAN FLOPS
# The swap runs before the power grid exists, because scan_replace fails on
# this kit once the grid is built.
scan_replace

# SCAN PINS
# Every scan flop takes scan_en now. Until the chains are stitched by
# location after placement, each flop shifts from its own Q, which keeps
# the scan inputs constrained without pulling flops together.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 30 "$plain flip-flops have no scan equivalent"
}
utl::report "scan flip-flops: $scan"

write_db $out/scan.odb
