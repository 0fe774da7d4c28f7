source flow/settings.tcl
source flow/parasitics.tcl

set views $::env(VIEWS)
set work $::env(WORK)
set mode $::env(MODE)
set sdc $::env(READ_SDC)
set committed [expr {$::env(READ) eq "committed"}]
set result $work/timing_${mode}_committed.txt
set failures {}

proc read_parasitics {} {
    foreach corner $::corner_names {
        read_spef -corner $corner $::views/coyote_rdo_$::corner_rc($corner).spef
    }
}

# KIT AND NETLIST
define_corners {*}$corner_names
foreach corner $corner_names {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro [list $fifo_macro $table_macro] {
        read_liberty -corner $corner $macro_lib($macro,$corner)
    }
}
read_verilog $views/coyote_rdo.v
link_design coyote_rdo

# CONSTRAINTS
# The committed SDC chooses its reference registers while it is read, so the
# parasitics come first, and again after it, because a load that is set
# after them is timed wrongly until they are read again.
if {$committed} {
    read_parasitics
    set ::clock_tree_built 1
} else {
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\M.*$} $text line]} {
        lappend failures "the SDC sources another file ($line)"
    }
    if {[string first /opt $text] >= 0} {
        lappend failures "the SDC names a path under /opt"
    }
}
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts $log
if {$read_failed} {
    lappend failures "read_sdc stopped: $message"
} elseif {[regexp {(?:Warning|Error)[^\n]*} $log warning]} {
    lappend failures "read_sdc: $warning"
}
read_parasitics

# PARASITICS
# Drivers without a load (unread inputs, dummy clock loads) have no net in
# the SPEF. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated 0
foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        incr unannotated
        continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}
if {![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    lappend failures "the annotation report has no count of partially annotated drivers"
} elseif {$partial > 0 || $unannotated > 0} {
    lappend failures "$unannotated loaded drivers without parasitics and $partial partially annotated"
}

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set log [sta::redirect_string_end]
puts $log
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log -> unconstrained]} {
    lappend failures "check_setup: $unconstrained unconstrained endpoints"
} elseif {[regexp {(?:Warning|Error)[^\n]*} $log warning]} {
    lappend failures "check_setup: $warning"
}

# WORST SLACK
set slacks {}
foreach corner $corner_names {
    dict set slacks $corner setup [sta::worst_slack -max -corner $corner]
    dict set slacks $corner hold [sta::worst_slack -min -corner $corner]
}
set summary [join [lmap corner $corner_names {format "%s setup %.4f hold %.4f" $corner \
    [dict get $slacks $corner setup] [dict get $slacks $corner hold]}] ", "]

if {$committed} {
    if {[llength $failures] == 0} {
        set channel [open $result w]
        puts $channel $slacks
        close $channel
        puts "PASS committed $mode SDC: $summary ns"
        exit 0
    }
    puts "FAIL committed $mode SDC: [join $failures {; }]"
    exit 1
}

# The written SDC must time the block as the committed one does, within 1 ps.
# OpenROAD, which wrote it, and this timer can rank two registers of nearly
# the same arrival apart, so its reference register may differ from the one
# that the committed SDC chooses here.
set largest 0.0
if {![file exists $result]} {
    lappend failures "no result of the committed SDC to compare with ($result)"
} else {
    set channel [open $result r]
    set reference [read $channel]
    close $channel
    foreach corner $corner_names {
        foreach check {setup hold} {
            set difference [expr {abs([dict get $slacks $corner $check] - [dict get $reference $corner $check])}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > 0.001} {
                lappend failures [format "%s %s WNS %.4f ns, %.1f ps from the committed SDC's %.4f ns" $corner $check \
                    [dict get $slacks $corner $check] [expr {$difference * 1000}] [dict get $reference $corner $check]]
            }
        }
    }
}
if {[llength $failures] > 0} {
    puts "FAIL sdc $mode: [join $failures {; }]"
    exit 1
}
puts [format "PASS sdc %s: reads alone, no unconstrained endpoint, %s ns, at most %.2f ps from the committed SDC" \
    $mode $summary [expr {$largest * 1000}]]
