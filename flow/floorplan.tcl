source flow/settings.tcl
source flow/common.tcl

set out $build/floorplan
file mkdir $out

read_kit
read_verilog $build/synth/synth.v
link_design $top
read_constraints $::env(SDC)

# DIE, CORE AND ROWS
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 follow the cells' site grid, not the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Macro origins go on the site and row grid of the core, so rows end
# cleanly at the halos.
set site_width 0.48
set row_height 3.78

proc grid_x {x} {
    expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}
}

proc grid_y_up {y} {
    expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height}
}

proc by_index {instances} {
    set indexed {}
    foreach inst $instances {
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            utl::error FLW 20 "no index in macro name [$inst getName]"
        }
        lappend indexed [list [scan $index %d] $inst]
    }
    return [lsort -integer -index 0 $indexed]
}

proc master_size {instances} {
    set master [[lindex $instances 0] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size [macro_instances $fifo_macro]] fifo_width fifo_height
set fifos [by_index [macro_instances $fifo_macro]]
if {[lmap entry $fifos {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 21 "expected FIFOs 0 to 7, found [lmap entry $fifos {lindex $entry 0}]"
}

# FIFOs 0 to 3 stand at the left end and 4 to 7 at the right end, the outer
# groups' FIFOs at the bottom, so FIFOs 3 and 4 are nearest the tables.
# Each has its channel below it, where its pins face.
set left_x $core_x0
set right_x [grid_x [expr {$core_x1 - $fifo_width - $site_width / 2}]]
set stack_top 0
foreach entry $fifos {
    lassign $entry index inst
    if {$index < 4} {
        set level $index
        set x $left_x
    } else {
        set level [expr {7 - $index}]
        set x $right_x
    }
    set y [grid_y_up [expr {$core_y0 + $fifo_channel + $level * ($fifo_height + $fifo_channel)}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set stack_top [expr {max($stack_top, $y + $fifo_height)}]
}

# The tables hang below the group band with their pins down. Each keeps a
# corridor to its stack that carries the top FIFO's nets.
lassign [master_size [macro_instances $table_macro]] table_width table_height
set tables [by_index [macro_instances $table_macro]]
if {[lmap entry $tables {lindex $entry 0}] ne {0 1}} {
    utl::error FLW 22 "expected tables 0 and 1, found [lmap entry $tables {lindex $entry 0}]"
}
set table_y [expr {$core_y0 + floor(($die_height - $table_top_gap - $table_height - $core_y0) / $row_height) * $row_height}]
foreach entry $tables {
    lassign $entry index inst
    set x [grid_x [expr {[lindex $table_centres $index] * $die_width - $table_width / 2}]]
    if {$index == 0} {
        set least [grid_x [expr {$left_x + $fifo_width + $table_corridor + $site_width}]]
        set x [expr {max($x, $least)}]
        set corridor(0) [expr {$x - $left_x - $fifo_width}]
    } else {
        set most [grid_x [expr {$right_x - $table_corridor - $table_width - $site_width}]]
        set x [expr {min($x, $most)}]
        set corridor(1) [expr {$right_x - $x - $table_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation R0 -exact
}

set macro_count [check_macros]

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    create_blockage -region [list \
        [ord::dbu_to_microns [expr {[$box xMin] - $halo}]] [ord::dbu_to_microns [expr {[$box yMin] - $halo}]] \
        [ord::dbu_to_microns [expr {[$box xMax] + $halo}]] [ord::dbu_to_microns [expr {[$box yMax] + $halo}]]]
}

# PINS
# Bus bits are sorted by their index, so that a bus reads in order along its edge.
proc ports_in_order {pattern} {
    set keyed {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        regsub {\[\d+\]$} $name {} base
        lappend keyed [list $base $bit $name]
    }
    lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

suppress_message PPL 70

proc pin_at {name layer x y} {
    if {$layer eq $::vertical_pin_layer} {
        set size {0.2 0.8}
    } else {
        set size {0.8 0.2}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc on_track {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Drain lines on the top edge, one over each receiver, in line order.
foreach name [ports_in_order drain*] {
    regexp {\[(\d+)\]} $name -> line
    set x [on_track [expr {$die_width * ($line + 0.5) / 32}] $track_pitch_x]
    pin_at $name $vertical_pin_layer $x $die_height
}

# The time bus leaves the top edge at its centre, between lines 15 and 16.
set names [ports_in_order time_gray*]
set first [expr {$die_width / 2 - ([llength $names] - 1) * $bus_pin_pitch / 2}]
foreach name $names {
    regexp {\[(\d+)\]} $name -> bit
    pin_at $name $vertical_pin_layer [on_track [expr {$first + $bit * $bus_pin_pitch}] $track_pitch_x] $die_height
}

# Links on the bottom edge in link order, under the framers at the centre.
foreach name [ports_in_order link_data*] {
    regexp {\[(\d+)\]} $name -> bit
    set link [expr {$bit / 8}]
    set x [expr {$die_width / 2 + ($link - 3.5) * $link_pitch + ($bit % 8 - 3.5) * $bus_pin_pitch}]
    pin_at $name $vertical_pin_layer [on_track $x $track_pitch_x] 0
}

# Clocks, resets, control port and test pins on the left edge above the
# left stack, from the top down.
set names [concat \
    [ports_in_order clk_*] [ports_in_order rst_*] \
    [ports_in_order ctrl_aw*] [ports_in_order ctrl_w*] [ports_in_order ctrl_b*] \
    [ports_in_order ctrl_ar*] [ports_in_order ctrl_r*] \
    [ports_in_order scan_en] [ports_in_order test_mode] \
    [ports_in_order scan_in*] [ports_in_order scan_out*]]
set top_y [expr {$die_height - $core_margin_y - 10.0}]
set bottom_y [expr {$stack_top + $macro_halo + 10.0}]
set pitch [expr {min($side_pin_pitch, ($top_y - $bottom_y) / ([llength $names] - 1))}]
set pitch [expr {floor($pitch / $track_pitch_y) * $track_pitch_y}]
set y [on_track $top_y $track_pitch_y]
foreach name $names {
    pin_at $name $horizontal_pin_layer 0 $y
    set y [expr {$y - $pitch}]
}

set placed_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed_pins
    }
}
set all_pins [llength [[ord::get_db_block] getBTerms]]
if {$placed_pins != $all_pins} {
    utl::error FLW 23 "[expr {$all_pins - $placed_pins}] of $all_pins pins have no place"
}

# TIE CELLS
# One tie cell per load, placed beside it later.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# The SRAMs' test, mask and delay pins take one tie cell for each run of
# neighbouring pins of one value, up to the fanout limit, in place of one each.
set tie_group_size 8
set tie_cells [lmap tie [list $tie_low $tie_high] {lindex $tie 0}]
set shared 0
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    foreach cell $tie_cells {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
                continue
            }
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm [$driver getInst]]
        }
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_group_size} {
            set group [lrange $pins $first [expr {$first + $tie_group_size - 1}]]
            lassign [lindex $group 0] x keep_pin keep_tie
            set keep_net [$keep_pin getNet]
            foreach entry [lrange $group 1 end] {
                lassign $entry x iterm tie
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keep_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr shared
            }
        }
    }
}
utl::report "SRAM pins: $shared tie cells removed by sharing"

# REPORT
set channel [open $out/floorplan.rpt w]
puts $channel "die [format %.2f $die_width] x [format %.2f $die_height] um, core from ($core_x0, $core_y0) to ($core_x1, $core_y1)"
puts $channel "macros $macro_count, stack top at [format %.2f $stack_top] um"
puts $channel "corridor table 0 to left stack [format %.2f $corridor(0)] um, table 1 to right stack [format %.2f $corridor(1)] um"
puts $channel "left edge pin pitch [format %.2f $pitch] um for [llength $names] pins"
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    set box [$inst getBBox]
    puts $channel [format "%-48s %10.3f %10.3f %10.3f %10.3f %s" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}
close $channel
puts [exec cat $out/floorplan.rpt]

write_db $out/floorplan.odb
