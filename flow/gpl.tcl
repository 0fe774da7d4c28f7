source flow/settings.tcl
source flow/common.tcl

set out $build/gpl
file mkdir $out

load_checkpoint $build/pdn/pdn.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
check_endpoints
check_macros
check_macro_supply

# SRAM CAPTURE REGISTERS
# Every DOUT pin drives its capture register alone. The registers are fixed
# under their pins before placement, in the two rows below the halo, because
# the table read leaves only about 1.1 ns for wire and setup.
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    utl::error FLW 51 "no row at [ord::dbu_to_microns $y] um"
}

set site [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set core [[ord::get_db_block] getCoreArea]
set fixed 0
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    set outline [$inst getBBox]
    set first_row [expr {[$core yMin] + ([$outline yMin] - [ord::microns_to_dbu $macro_halo] - [$core yMin]) / $row_height * $row_height - $row_height}]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        }
    }
    set order 0
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match sg13g2_*df* [[$flop getMaster] getName]] ||
            [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            utl::error FLW 52 "[$inst getName]/[[$iterm getMTerm] getName] does not drive a capture register alone"
        }
        set width [[$flop getMaster] getWidth]
        set x [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site * $site}]
        set y [expr {$first_row - ($order % 2) * $row_height}]
        $flop setOrient [row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr order
        incr fixed
    }
}
utl::report "fixed $fixed SRAM capture registers"

# FIFO CHANNELS
# The channel under each FIFO is closed at the stack's outer side and at the
# FIFO below, so it can only be left at its inner end. Logic that the placer
# spreads into it pulls nets across the FIFOs, which no vertical layer can
# cross. The channel is therefore kept for the capture registers and two
# spare rows above a hard blockage, and its routing tracks stay free.
set halo [ord::microns_to_dbu $macro_halo]
set channels 0
foreach inst [macro_instances $fifo_macro] {
    set outline [$inst getBBox]
    set floor [$core yMin]
    foreach other [macro_instances $fifo_macro] {
        set box [$other getBBox]
        if {[$box xMin] == [$outline xMin] && [$box yMax] < [$outline yMin] && [$box yMax] + $halo > $floor} {
            set floor [expr {[$box yMax] + $halo}]
        }
    }
    set first_row [expr {[$core yMin] + ([$outline yMin] - $halo - [$core yMin]) / $row_height * $row_height - $row_height}]
    set ceiling [expr {$first_row - 3 * $row_height}]
    if {$ceiling > $floor} {
        create_blockage -region [list \
            [ord::dbu_to_microns [expr {[$outline xMin] - $halo}]] [ord::dbu_to_microns $floor] \
            [ord::dbu_to_microns [expr {[$outline xMax] + $halo}]] [ord::dbu_to_microns $ceiling]]
        incr channels
    }
}
utl::report "blocked $channels FIFO channels below their capture rows"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

write_db $out/gpl.odb
