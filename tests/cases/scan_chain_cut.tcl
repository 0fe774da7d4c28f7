# Cuts the last link of chain 3 in a copy of the stitched database, which check_floorplan must fail on scan_chains:
#   openroad -exit -no_init tests/cases/scan_chain_cut.tcl
#   DATABASE=build/tests/scan_chain_cut.odb openroad -exit -no_init scripts/check_floorplan.tcl
read_db build/coyote_rdo/stitch/stitch.odb
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[3\]"] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
file mkdir build/tests
write_db build/tests/scan_chain_cut.odb
