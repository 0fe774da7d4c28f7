source flow/settings.tcl
source flow/common.tcl

set out $build/grt
file mkdir $out

set ::clock_tree_built 1
load_checkpoint $build/cts/cts.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, and reserving part of them keeps
# detailed routing short.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# FIFO CHANNELS
# The blocked part of a FIFO channel holds no cells, so Metal3 there needs no
# room for pin access, and the channel is left only at its inner end. Metal3
# therefore keeps Metal5's reserve in the channels and its own everywhere
# else: the layer gets Metal5's adjustment, and the rest of the die a region
# adjustment that brings it to its own. Region edges fall between GCells
# (15 tracks of 0.48 um), so that no GCell is reduced twice.
set gcell_size 7.2
set metal3_reserve [dict get $route_adjustments Metal3]
set channel_reserve [dict get $route_adjustments Metal5]
set_global_routing_layer_adjustment Metal3 $channel_reserve
set region_reserve [expr {1.0 - (1.0 - $metal3_reserve) / (1.0 - $channel_reserve)}]
set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set left_x 0.0
set right_x $die_x1
set bands {}
foreach inst [macro_instances $fifo_macro] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {$x0 < $die_x1 / 2} {
        set left_x [expr {max($left_x, ceil(($x1 + $macro_halo) / $gcell_size) * $gcell_size)}]
        set side left
    } else {
        set right_x [expr {min($right_x, floor(($x0 - $macro_halo) / $gcell_size) * $gcell_size)}]
        set side right
    }
    lappend bands [list $side [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set regions [list [list [expr {$left_x + 0.01}] 0.0 [expr {$right_x - 0.01}] $die_y1]]
foreach side {left right} {
    set side_bands [lsort -real -index 1 [lsearch -all -inline -index 0 $bands $side]]
    lset side_bands end 2 $die_y1
    foreach band $side_bands {
        lassign $band - y0 y1
        if {$side eq "left"} {
            lappend regions [list 0.0 $y0 [expr {$left_x - 0.01}] $y1]
        } else {
            lappend regions [list [expr {$right_x + 0.01}] $y0 $die_x1 $y1]
        }
    }
}
foreach region $regions {
    set_global_routing_region_adjustment $region -layer Metal3 -adjustment $region_reserve
}
utl::report "Metal3 reserve $channel_reserve in the FIFO channels, $metal3_reserve elsewhere ([llength $regions] regions)"
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
# The case analysis on scan_en is lifted for the hold repair, as after the tree.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# ANTENNAS
# A margin of 30% on the ratios leaves room for the detailed router's detours.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out/antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set channel [open $out/grt.rpt w]
foreach corner $corner_names {
    puts $channel [format "setup WNS, TNS %-5s %8.3f %10.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    puts $channel [format "hold  WNS, TNS %-5s %8.3f %10.3f ns" $corner \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
unset_case_analysis [get_ports scan_en]
foreach corner $corner_names {
    puts $channel [format "hold with scan_en free, %-5s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
set_case_analysis 0 [get_ports scan_en]
close $channel
utl::redirectFileAppendBegin $out/grt.rpt
report_design_area
utl::redirectFileEnd
puts [exec cat $out/grt.rpt]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 >> $out/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_guides $out/route.guide
write_db $out/grt.odb

# CONGESTION PICTURE
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Routing Congestion} true} $out/congestion.png
