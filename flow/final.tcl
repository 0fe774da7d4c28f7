source flow/settings.tcl
source flow/common.tcl
source flow/parasitics.tcl

set out $build/final
file mkdir $out

set ::clock_tree_built 1
load_checkpoint $build/fix/fix.odb
set_kit_rc

# CHECKS
global_connect
check_placement -verbose
check_macros
check_macro_supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {![design_is_routed]} {
    utl::error FLW 80 "the design has unrouted nets"
}

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc $out/final.sdc

# EXTRACTED TIMING
write_corner_spefs $out
read_corner_spefs $out
set channel [open $out/final.rpt w]
foreach corner $corner_names {
    puts $channel [format "setup WNS, TNS %-5s %8.3f %10.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    puts $channel [format "hold  WNS, TNS %-5s %8.3f %10.3f ns" $corner \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Register clock arrivals per corner, from the same measure as the port
# budgets. report_clock_skew mixes the corners' early and late arrivals.
foreach clock {clk_core clk_ctrl} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [dict keys $means] {
        set times [lmap pin [dict keys $pins] {expr {[dict get $pins $pin $corner] * 1e9}}]
        puts $channel [format "%-9s %-5s register arrival mean %.3f, from %.3f to %.3f ns" $clock $corner \
            [expr {[dict get $means $corner] * 1e9}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
close $channel
utl::redirectFileAppendBegin $out/final.rpt
report_design_area
report_cell_usage
report_clock_skew
utl::redirectFileEnd
puts [exec cat $out/final.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# CAPACITANCE MARGIN
# Every driver must stay within 90% of its own Liberty limit at each corner,
# the share that the ECO rounds leave. The report is judged by
# scripts/check_capacitance.py (make check-final-layout), so that a miss
# keeps the database for the ECO that mends it.
read_capacitance_limits
set load_share 0.9
set uses {}
foreach pin [get_pins -filter "direction == output" */*] {
    set use [capacitance_use $pin]
    if {$use ne ""} {
        lappend uses [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] {*}$use]
    }
}
set uses [lsort -real -decreasing -index 2 $uses]
set over 0
foreach use $uses {
    if {[lindex $use 2] > $load_share} {
        incr over
    }
}
set channel [open $out/capacitance.rpt w]
puts $channel [format "driver pins with a limit %d, over %.0f%% of it %d" [llength $uses] [expr {100 * $load_share}] $over]
puts $channel [format "%-60s %-18s %-5s %9s %9s %6s" pin cell corner "load fF" "limit fF" share]
foreach use [lrange $uses 0 19] {
    lassign $use name cell ratio corner load limit
    puts $channel [format "%-60s %-18s %-5s %9.1f %9.1f %5.1f%%" $name $cell $corner \
        [expr {$load * 1e15}] [expr {$limit * 1e15}] [expr {100 * $ratio}]]
}
close $channel
puts [exec cat $out/capacitance.rpt]

# PICTURE
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/final.png
