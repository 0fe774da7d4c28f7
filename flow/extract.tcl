source flow/settings.tcl
set corner_names typ
set cell_lib(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $fifo_macro $table_macro] {
    set macro_lib($macro,typ) $kit_ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
source flow/common.tcl
source flow/parasitics.tcl

# The extraction of the routed database, or of the first ECO's.
set out $build/$::env(STAGE)
file mkdir $out

set ::clock_tree_built 1
load_checkpoint $::env(SOURCE_DB)
set_kit_rc

# PARASITICS
write_corner_spefs $out
read_spef $out/nom.spef

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 150 ps at the typical corner. Each
# tree net with a pin over the target is listed with its driver for the ECO.
set clock_slew_target 0.135
set worst_slew 0.0
set pins_over_limit 0
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 0.150} {
        incr pins_over_limit
    }
    if {$slew <= $clock_slew_target} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::error FLW 92 "clock pin [get_full_name $pin] has [llength $driver] drivers"
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
    }
}

set channel [open $out/clock_slew.txt w]
dict for {name slew} $drivers {
    puts $channel [format "%s %.3f" $name $slew]
}
close $channel

set channel [open $out/extract.rpt w]
puts $channel [format "register clock pins        %d" [llength [all_registers -clock_pins]]]
puts $channel [format "worst clock pin slew, typ  %.3f ns" $worst_slew]
puts $channel [format "pins over 0.150 ns         %d" $pins_over_limit]
puts $channel [format "drivers over %.3f ns       %d" $clock_slew_target [dict size $drivers]]
close $channel
puts [exec cat $out/extract.rpt]
