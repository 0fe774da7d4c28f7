# Damages a placed database for check_floorplan, which must then fail on the corridor, the macro orientation,
# the pin sides and the pin order: DATABASE=IN.odb OUTPUT=OUT.odb openroad -exit -no_init tests/cases/floorplan_moved.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# TABLE INTO THE CORRIDOR, PINS UP
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        set table $inst
        break
    }
}
set box [$table getBBox]
$table setPlacementStatus PLACED
$table setOrient MX
$table setLocation [expr {[$box xMin] - [ord::microns_to_dbu 60]}] [$box yMin]
$table setPlacementStatus FIRM

# DRAIN PIN TO THE LEFT EDGE
set pin [lindex [[$block findBTerm "drain\[3\]"] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
set y [expr {[[$block getDieArea] yMax] - [ord::microns_to_dbu 20]}]
odb::dbBox_create $pin $layer 0 $y 200 [expr {$y + 800}]

write_db $::env(OUTPUT)
