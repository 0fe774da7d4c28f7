# Where the hand-off read-back and sign-off part on slack.
#
# Times the final netlist with the committed SDC of one mode as the views'
# read-back does (flow/views_read_timing.tcl: SPEF, SDC, SPEF again), with
# the corners given in CORNERS loaded in one session, and the parasitics of
# each corner from SPEF_<corner>. Run once with "slow fast" and once for each
# corner alone, and once with the flow's SPEFs and once with sign-off's, to
# part the gap between extraction and corners in one session. It prints the
# setup and hold WNS of every loaded corner, the end points of the worst
# setup path at the slow corner and of the worst hold path at the fast one,
# and the reference registers that the SDC chose for the port budgets.
#
#   CORNERS="slow fast" NETLIST=build/coyote_rdo/final/final.v \
#   SPEF_slow=build/coyote_rdo/final/max.spef SPEF_fast=build/coyote_rdo/final/min.spef \
#   SDC=constraints/coyote_rdo_func.sdc sta -no_init -no_splash -exit runs/readback_gap.tcl
#
# An analysis run by hand, not one of the own checks. It fails when a file
# is missing or a corner reads no slack.
source flow/settings.tcl

proc fail {message} {
    puts "readback_gap: FAIL $message"
    exit 1
}

set corners $::env(CORNERS)
foreach corner $corners {
    if {$corner ni {slow fast}} {
        fail "unknown corner $corner"
    }
    if {![info exists ::env(SPEF_$corner)] || ![file readable $::env(SPEF_$corner)]} {
        fail "no readable SPEF_$corner"
    }
}
foreach path [list $::env(NETLIST) $::env(SDC)] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(SPEF_$corner)
    }
}

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro [list $fifo_macro $table_macro] {
        read_liberty -corner $corner $macro_lib($macro,$corner)
    }
}
read_verilog $::env(NETLIST)
link_design $top
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics

puts "readback_gap: corners {$corners}, SPEF [join [lmap corner $corners {set ::env(SPEF_$corner)}] {, }]"
foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    if {$setup eq "" || $hold eq ""} {
        fail "no slack at the $corner corner"
    }
    puts [format "readback_gap: %-4s setup WNS %.4f ns, hold WNS %.4f ns" $corner $setup $hold]
}
foreach {corner check} {slow max fast min} {
    if {$corner ni $corners} {
        continue
    }
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "readback_gap: worst %s at %s: %s to %s, slack %.4f ns" $check $corner \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}
# The reference registers that the SDC's port delays name (at_mean_arrival).
foreach name {core_outside ctrl_outside} {
    if {![info exists ::$name]} {
        fail "the SDC set no $name"
    }
    set words [set ::$name]
    set at [lsearch $words -reference_pin]
    if {$at >= 0} {
        lset words [expr {$at + 1}] [get_full_name [lindex $words [expr {$at + 1}]]]
    }
    puts "readback_gap: $name $words"
}
