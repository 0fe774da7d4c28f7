source flow/settings.tcl

# One corner a session, because with several corners loaded a timing view
# takes the slow corner's delays.
set corner $::env(CORNER)
set corner_names [list $corner]
set cell_lib(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $fifo_macro $table_macro] {
    set macro_lib($macro,typ) $kit_ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
source flow/common.tcl
source flow/parasitics.tcl

set out $build/views
file mkdir $out

# The view is written without the SDC's driving cells, which would
# otherwise be counted into every arc from a port.
set sdc $out/views.sdc
set channel [open $::env(SDC) r]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell }]
close $channel
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
set ::env(SDC) $sdc

set ::clock_tree_built 1
load_checkpoint $build/final/final.odb
read_spef $build/final/$corner_rc($corner).spef

# VIEWS
write_timing_model -library_name coyote_rdo_$corner -cell_name coyote_rdo $out/coyote_rdo_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/coyote_rdo.lef
    write_verilog $out/coyote_rdo.v
}
