# Puts a spare flop at the end of chain 3 in a copy of a stitched or later database, between the
# chain's last flop and scan_out[3], so that check_floorplan fails on scan_chains and the scan-shift
# trace finds the spare. A database without spares gets one spare flop with tied inputs first.
#   DATABASE=build/coyote_rdo/stitch/stitch.odb OUTPUT=build/tests/spare_in_chain.odb openroad -exit -no_init tests/cases/spare_in_chain.tcl
#   DATABASE=build/tests/spare_in_chain.odb OUTLINE_FROZEN=1 openroad -exit -no_init scripts/check_floorplan.tcl
#   SCAN_DB=build/tests/spare_in_chain.odb SCAN_SHIFT_DIR=build/tests/spare_in_chain bash tests/run_scan_shift.sh
source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# SPARE FLOP
set spare ""
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] ${spare_prefix}case_00_sdfrbpq_1]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] ${spare_prefix}case_tie0]
    set tie_net [odb::dbNet_create $block ${spare_prefix}case_tie0_net]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    foreach pin {CLK D RESET_B SCD SCE} {
        [$spare findITerm $pin] connect $tie_net
    }
}

# LINK
# The driver of scan_out[3] moves onto a new net into the spare's SCD, and the spare's Q takes its
# place. The flow marks spares and their tie nets untouchable, which odb enforces on every edit.
$spare setDoNotTouch 0
[[$spare findITerm SCD] getNet] setDoNotTouch 0
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set link [odb::dbNet_create $block ${spare_prefix}case_link]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $link
    }
}
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $link
[$spare findITerm Q] connect $net
puts "spare flop [$spare getName] put at the end of chain 3"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
