proc fail {message} {
    puts stderr "fanout_trees: FAIL $message"
    exit 1
}

foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (DATABASE=place.odb REPORT=fanout_trees.rpt \[SDC=constraints/coyote_rdo_func.sdc\] openroad -exit -no_init runs/fanout_trees.tcl)"
    }
}
if {![file readable $::env(DATABASE)]} {
    fail "cannot read $::env(DATABASE)"
}
if {![info exists ::env(SDC)]} {
    set ::env(SDC) constraints/coyote_rdo_func.sdc
}
if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) [file dirname [file dirname [file normalize $::env(DATABASE)]]]
}

source flow/settings.tcl
source flow/common.tcl

read_kit
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Clocks are propagated once the tree exists, as the flow does after cts.
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_constraints $::env(SDC)
set_kit_rc
estimate_parasitics -placement

# Worst path from the reset ports, in the mode of the SDC. In shift it runs
# through the bypass and the reset tree to a register's clear.
sta::redirect_string_begin
report_checks -from [get_ports {rst_core_n rst_ctrl_n}] -path_delay max -fields {capacitance slew fanout} -digits 3
set reset_path [sta::redirect_string_end]

# The trees of scan_en and test_mode are timed with their case analysis lifted, as they are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]

# NETLIST WALK
# A tree is the buffers behind a driver that is not a buffer itself. Port buffers
# (input*) and tie cells drive trees. Hold buffers and delay cells are walked through.
proc tree_buffer {inst} {
    set name [$inst getName]
    if {[regexp {(^|/)input[0-9]+$} $name]} {
        return 0
    }
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Ends, buffers and buffer depth of the tree from net.
proc walk {net} {
    set ends {}
    set buffers {}
    set depth 0
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach one $level {
            foreach term [$one getBTerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    lappend ends [list port [$term getName]]
                }
            }
            foreach iterm [$one getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match $::antenna_diode* [[$inst getMaster] getName]]} {
                    continue
                }
                if {[tree_buffer $inst]} {
                    lappend buffers $inst
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } else {
                    lappend ends [list pin $iterm]
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    return [list $ends $buffers $depth]
}

# A full tree: ceil(n/8) buffers on every level, until the driver has 8 loads.
proc least_buffers {count} {
    set total 0
    while {$count > 8} {
        set count [expr {($count + 7) / 8}]
        incr total $count
    }
    return $total
}

# Each buffer takes one load off its driver and gives it 8, so no tree within
# the limit has fewer than ceil((n-8)/7) buffers.
proc bound_buffers {count} {
    expr {$count > 8 ? ($count - 8 + 6) / 7 : 0}
}

proc pin_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc class_of {net driver ends} {
    set terms [$net getBTerms]
    if {[llength $terms]} {
        set port [[lindex $terms 0] getName]
    } elseif {$driver ne "NULL" && [regexp {(^|/)input[0-9]+$} [[$driver getInst] getName]]} {
        set port [[lindex [[[[$driver getInst] findITerm A] getNet] getBTerms] 0] getName]
    } else {
        set port ""
    }
    if {$port in {scan_en test_mode}} {
        return $port
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
        return tie
    }
    set resets 0
    set gates 0
    foreach end $ends {
        lassign $end kind iterm
        if {$kind ne "pin"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B"} {
            incr resets
        } elseif {$pin eq "GATE"} {
            incr gates
        }
    }
    if {[string match rst_* $port] || ($driver ne "NULL" && [string match {u_c*_reset/*} [[$driver getInst] getName]])
        || 2 * $resets > [llength $ends]} {
        return reset
    }
    if {$gates} {
        return clock_gate_enable
    }
    return other
}

# TREES
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
        continue
    }
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
        continue
    }
    lassign [walk $net] ends buffers depth
    if {[llength $ends] <= 8} {
        continue
    }
    set clocked 0
    foreach end $ends {
        lassign $end kind iterm
        if {$kind eq "pin" && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
            set clocked 1
            break
        }
    }
    if {$clocked} {
        continue
    }
    set area 0.0
    foreach inst $buffers {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set slew 0.0
    foreach end $ends {
        lassign $end kind iterm
        if {$kind eq "pin"} {
            set slew [expr {max($slew, [pin_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
        }
    }
    foreach inst $buffers {
        set slew [expr {max($slew, [pin_slew [$inst getName]/A])}]
    }
    set class [class_of $net $driver $ends]
    lappend rows [list $class [$net getName] [llength $ends] [llength $buffers] [least_buffers [llength $ends]] $area $slew $depth \
        [bound_buffers [llength $ends]]]
}

# REPORT
set order {scan_en test_mode reset clock_gate_enable tie other}
set rows [lsort -command {apply {{a b} {
    set by_class [expr {[lsearch $::order [lindex $a 0]] - [lsearch $::order [lindex $b 0]]}]
    expr {$by_class ? $by_class : [lindex $b 2] - [lindex $a 2]}
}}} $rows]

set channel [open $::env(REPORT) w]
puts $channel "$::env(DATABASE), slow corner, placement parasitics, $::env(SDC) with scan_en and test_mode free"
puts $channel ""
puts $channel "BY CLASS"
puts $channel [format "%-18s %6s %8s %8s %8s %7s %8s %10s %9s %6s" class nets ends buffers least ratio bound area_um2 slew_ns depth]
foreach class $order {
    set members [lsearch -all -inline -index 0 $rows $class]
    set nets [llength $members]
    set ends 0
    set buffers 0
    set least 0
    set area 0.0
    set slew 0.0
    set depth 0
    set over 0
    set bound 0
    foreach row $members {
        lassign $row - - n b m a s d lower
        incr bound $lower
        incr ends $n
        incr buffers $b
        incr least $m
        set area [expr {$area + $a}]
        set slew [expr {max($slew, $s)}]
        set depth [expr {max($depth, $d)}]
        if {$b > 1.15 * $m} {
            incr over
        }
    }
    set ratio [expr {$least ? [format %.2f [expr {double($buffers) / $least}]] : "-"}]
    puts $channel [format "%-18s %6d %8d %8d %8d %7s %8d %10.1f %9.3f %6d" $class $nets $ends $buffers $least $ratio $bound $area $slew $depth]
    set over_limit($class) $over
}
puts $channel ""
puts $channel "nets above 1.15 times their least buffer count"
foreach class $order {
    puts $channel [format "  %-18s %d" $class $over_limit($class)]
}
puts $channel ""
puts $channel "BY NET (ends over 8; ratio is buffers over the least count for the ends)"
puts $channel [format "%-18s %-50s %6s %8s %6s %6s %6s %9s %8s %6s" class net ends buffers least ratio bound area_um2 slew_ns depth]
foreach row $rows {
    lassign $row class name n b m a s d lower
    set ratio [expr {$m ? [format %.2f [expr {double($b) / $m}]] : "-"}]
    puts $channel [format "%-18s %-50s %6d %8d %6d %6s %6d %9.1f %8.3f %6d" $class $name $n $b $m $ratio $lower $a $s $d]
}
puts $channel ""
puts $channel "WORST PATH FROM THE RESET PORTS"
puts $channel $reset_path
close $channel
puts [exec head -20 $::env(REPORT)]
