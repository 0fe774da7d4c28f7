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
