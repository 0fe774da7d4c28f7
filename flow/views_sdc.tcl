source flow/settings.tcl
set thread_count [ord::thread_count]  ;# as given on the command line
source flow/common.tcl
source flow/parasitics.tcl

set mode $::env(MODE)
set out $build/views
file mkdir $out

# at_mean_arrival picks each budget's reference register from the timing as
# it stands when the SDC is read. The final parasitics of both corners are
# therefore read first, so that the choice is the one that holds at each.
read_kit
read_db $build/final/final.odb
read_corner_spefs $build/final
set ::clock_tree_built 1
read_constraints $::env(SDC)

# The written SDC holds every constraint as the session resolved it, with the
# reference pins by name, so the chip reads it without our sign-off scripts.
write_sdc -no_timestamp $out/coyote_rdo_$mode.sdc
