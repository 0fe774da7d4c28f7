# Adds 3,300 unplaced sg13g2_buf_8 to a copy of a placement checkpoint, about 2.5 points of
# utilization, so that check_floorplan fails utilization on it and growth.tcl finds the cells
# missing from the final layout:
#   DATABASE=build/layout7/place/place.odb OUTPUT=build/h_growth/place_overfull.odb openroad -exit -no_init tests/cases/placed_overfull.tcl
#   DATABASE=build/layout7/final/final.odb PLACED_DATABASE=build/h_growth/place_overfull.odb OUTLINE_FROZEN=1 \
#       openroad -exit -no_init scripts/check_floorplan.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
for {set index 0} {$index < 3300} {incr index} {
    odb::dbInst_create $block $master overfull_$index
}
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
