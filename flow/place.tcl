source flow/settings.tcl
source flow/common.tcl

set out $build/place
file mkdir $out

load_checkpoint $build/gpl/gpl.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# The mode's case analysis holds scan_en and test_mode at 0, which hides their
# nets from the repair. It is lifted while the repair runs, so that their
# trees from global placement are checked as well.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_macros
check_macro_supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# CELLS BY UNIT
# A cell belongs to the first unit (u_*) on its path. Buffers that placement
# and repair added carry no path, nor do the fanout trees of global placement
# (tree_*) and the spare cells (spare_*), and the rest is the top level's own
# logic.
proc unit_of {name} {
    set path [string map {\\ {}} $name]
    foreach part [split $path ./] {
        if {[regexp {^(u_[A-Za-z0-9_]+?)(?:_\d+)?(?:\[\d+\])?$} $part -> unit]} {
            return $unit
        }
    }
    if {[regexp {^(place|fanout|wire|max_cap|max_length|split|rebuffer|buffer|clone|load_slew)\d+$} $path]} {
        return repair
    }
    if {[regexp {^tree_\d+$} $path]} {
        return trees
    }
    if {[string match $::spare_prefix* $path]} {
        return spares
    }
    return top
}

set block [ord::get_db_block]
set cell_area 0.0
set sum_x [dict create]
set sum_y [dict create]
set macro_area 0.0
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName]]
    dict incr counts $unit
    lassign [$inst getLocation] x y
    dict incr sum_x $unit $x
    dict incr sum_y $unit $y
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# REPORTS
set rpt $out/place.rpt
set channel [open $rpt w]
puts $channel [format "placed cells        %d" $cells]
puts $channel [format "cell area           %.0f um2" $cell_area]
puts $channel [format "macro area          %.0f um2" $macro_area]
puts $channel [format "core area           %.0f um2" $core_area]
puts $channel [format "utilization         %.1f %%" $utilization]
puts $channel [format "setup WNS, slow     %.3f ns" [sta::worst_slack -max -corner slow]]
puts $channel [format "setup TNS, slow     %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $channel ""
puts $channel [format "%-14s %8s %10s %10s" unit cells "mean x" "mean y"]
foreach unit [lsort [dict keys $counts]] {
    set count [dict get $counts $unit]
    puts $channel [format "%-14s %8d %10.0f %10.0f" $unit $count \
        [ord::dbu_to_microns [expr {[dict get $sum_x $unit] / $count}]] \
        [ord::dbu_to_microns [expr {[dict get $sum_y $unit] / $count}]]]
}
close $channel

utl::redirectFileAppendBegin $rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

# SRAM READ PATHS
file delete $out/sram_read_paths.rpt
foreach master [list $fifo_macro $table_macro] {
    set pins {}
    foreach inst [macro_instances $master] {
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
    report_checks -path_delay max -through $pins -group_path_count 1 -fields {capacitance slew fanout} \
        -digits 3 >> $out/sram_read_paths.rpt
    report_checks -path_delay max -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -format end >> $out/sram_read_paths.rpt
}

# WORST PATHS AND DESIGN RULES
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {capacitance slew fanout} -digits 3 >> $out/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts [exec cat $rpt]

# PICTURE
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/place.png

write_db $out/place.odb
