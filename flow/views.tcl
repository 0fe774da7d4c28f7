source flow/settings.tcl

# One corner a session, because with several corners loaded a timing view
# takes the slow corner's delays.
set corner $::env(CORNER)
set corner_names [list $corner]
set cell_lib(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $fifo_macro $table_macro] {
    set macro_lib($macro,typ) $kit_ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
set thread_count [ord::thread_count]  ;# as given on the command line
source flow/common.tcl
source flow/parasitics.tcl

set out $build/views
set work $out/work
file mkdir $work

# The view is written without the SDC's driving cells, which would
# otherwise be counted into every arc from a port.
set sdc $work/model.sdc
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

# The model's arcs count from the clock pins, and the port budgets from the
# mean arrival at the registers, so the port table needs the mean as well.
set channel [open $work/arrival_$corner.txt w]
foreach clock {clk_core clk_ctrl} {
    puts $channel [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $channel

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/coyote_rdo.lef
    write_verilog $out/coyote_rdo.v

    # PIN ORDER
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set channel [open $out/coyote_rdo_pins.csv w]
    puts $channel "pin,direction,edge,layer,x_um,y_um"
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
            [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
            $edge $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $channel
}
