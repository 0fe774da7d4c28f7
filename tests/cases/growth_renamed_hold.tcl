# Renames every hold buffer of a copy of a final database (hold123 to delay123), as if the flow
# had changed its names, so that growth.tcl fails with the hold class unaccounted:
#   DATABASE=build/layout7/final/final.odb OUTPUT=build/h_growth/final_renamed.odb openroad -exit -no_init tests/cases/growth_renamed_hold.tcl
#   DATABASE=build/h_growth/final_renamed.odb PLACED_DATABASE=build/layout7/place/place.odb REPORT=build/h_growth/renamed.rpt \
#       openroad -exit -no_init scripts/growth.tcl
read_db $::env(DATABASE)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*/)?hold([0-9]+)$} $name -> path number]} {
        $inst rename ${path}delay$number
        incr renamed
    }
}
puts "renamed $renamed hold buffers"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
