# Moves the clear of one clk_core register of the register file onto the control reset in a copy of a routed or
# final database, so that scripts/reset_arcs.tcl finds a register cleared from the other domain's reset_sync.
#   DATABASE=build/coyote_rdo/final/final.odb OUTPUT=build/tests/clear_from_other_domain.odb \
#   openroad -exit -no_init tests/cases/clear_from_other_domain.tcl
#   CORNER=slow DATABASE=build/tests/clear_from_other_domain.odb SPEF=build/coyote_rdo/final/max.spef \
#   REPORT=build/tests/reset_arcs.rpt openroad -exit -no_init scripts/reset_arcs.tcl
source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# CONTROL RESET NET
# The net that the control reset_sync's voter drives.
set ctrl_net ""
foreach inst [$block getInsts] {
    if {![string match u_ctrl_reset/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[string match tree_* [[$load getInst] getName]]} {
                    set ctrl_net [$iterm getNet]
                }
            }
        }
    }
}
if {$ctrl_net eq ""} {
    puts "clear_from_other_domain: no control reset net found"
    exit 1
}

# REGISTER
set moved ""
foreach inst [$block getInsts] {
    if {[string match {u_ctrl.u_regs.u_mask/copy_a*} [$inst getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    puts "clear_from_other_domain: no link mask register found"
    exit 1
}
set clear [$moved findITerm RESET_B]
$clear disconnect
$clear connect $ctrl_net
puts "clear_from_other_domain: [$moved getName]/RESET_B now on [$ctrl_net getName]"
write_db $::env(OUTPUT)
