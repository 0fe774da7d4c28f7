source flow/settings.tcl

foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "ctrl_band: $name is not set (DATABASE=place.odb REPORT=ctrl_band.rpt openroad -exit -no_init runs/ctrl_band.tcl)"
        exit 1
    }
}
if {![info exists ::env(SDC)]} {
    set ::env(SDC) constraints/coyote_rdo_func.sdc
}
# common.tcl wants a build folder, and the database's own serves.
if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) [file dirname [file dirname $::env(DATABASE)]]
}
source flow/common.tcl

read_kit
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# Databases after the tree are timed with propagated clocks, as the flow does.
# Wires are estimated from placement on every database, so that the figures
# of different stages compare.
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_constraints $::env(SDC)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# UNITS
# Receivers are counted by the group that they feed (lines 4g to 4g+3).
proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_[a-z_]+)(?:\[(\d+)\])?} $name -> unit index]} {
        return top
    }
    if {$unit eq "u_rx"} {
        set first [expr {$index / 4 * 4}]
        return "u_rx $first-[expr {$first + 3}]"
    }
    if {$index ne ""} {
        return "$unit $index"
    }
    return $unit
}

# Buffers and inverters that placement, repair, the tree or the ECO added
# are looked through. Those of synthesis (_123_) are logic.
proc transparent {inst} {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    regexp {([^./]+)$} [$inst getName] -> base
    return [expr {![regexp {^_\d+_$} $base]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hpwl {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

proc net_hpwl {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend points [centre $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend points [centre $bterm]
    }
    if {[llength $points] < 2} {
        return 0.0
    }
    hpwl $points
}

proc distance {from to} {
    expr {double(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::dbu}
}

# Scan and clock pins are no part of the configuration or status paths.
proc functional_load {iterm} {
    expr {[[$iterm getMTerm] getName] ni {SCD SCE CLK GATE}}
}

# The nets below a driver through looked-through cells, and the logic pins
# and output ports at their ends.
proc fanout_tree {net} {
    set nets [list $net]
    set loads {}
    set ports {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [output_of $inst]
            if {[transparent $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports $bterm
            }
        }
    }
    list $nets $loads $ports
}

# The nets back from a port to the logic cell that drives it.
proc fanin_chain {net} {
    set nets [list $net]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![transparent [$driver getInst]]} {
            return [list $nets $driver]
        }
        set input [input_of [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list $nets NULL]
        }
        set net [$input getNet]
        lappend nets $net
    }
}

proc tree_hpwl {nets} {
    set sum 0.0
    foreach net $nets {
        set sum [expr {$sum + [net_hpwl $net]}]
    }
    return $sum
}

proc sta_pins {iterms} {
    lmap iterm $iterms {sta::find_pin [$iterm getName]}
}

proc pin_place {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    centre [$iterm getInst]
}

# The worst setup path at the slow corner: slack, startpoint, endpoint and
# the distance (x plus y) from the launching cell to the capturing one.
proc worst_path {args} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return {- - - -}
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set span -
    set from [pin_place $start]
    set to [pin_place $stop]
    if {$from ne "" && $to ne ""} {
        set span [format %.0f [distance $from $to]]
    }
    list [format %.3f [get_property $end slack]] [get_full_name $start] [get_full_name $stop] $span
}

# PLACEMENT
# Spare cells take rows, so they count in the utilization, but they are
# listed apart from the function's placed cells.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set placed 0
set spares 0
set spare_area 0.0
array set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr placed
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_ctrl.* $name]} {
        lappend unit_cells(u_ctrl) [concat [centre $inst] $area]
        set half [expr {[string match u_ctrl.u_axi.* $name] ? "u_ctrl.u_axi" : "u_ctrl, rest"}]
        lappend unit_cells($half) [concat [centre $inst] $area]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The middle half of a unit's cell area in x and y, as scripts/unit_bands.tcl
# gives it.
proc middle_half {entries axis} {
    set sorted [lsort -real -index $axis $entries]
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 2]}]
    }
    set sum 0.0
    set low ""
    set high ""
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 2]}]
        if {$low eq "" && $sum >= 0.25 * $total} {
            set low [lindex $entry $axis]
        }
        if {$high eq "" && $sum >= 0.75 * $total} {
            set high [lindex $entry $axis]
        }
    }
    list [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}]
}

# CONTROL PORT
set port_rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ctrl_* $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set place [centre $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
        lassign [fanout_tree [$bterm getNet]] nets loads
        set far 0.0
        foreach iterm $loads {
            set far [expr {max($far, [distance $place [centre $iterm]])}]
        }
    } else {
        lassign [fanin_chain [$bterm getNet]] nets driver
        set far [expr {$driver eq "NULL" ? 0.0 : [distance $place [centre $driver]]}]
    }
    lappend port_rows [list $name [$bterm getIoType] [tree_hpwl $nets] $far]
}

# CONFIGURATION AND STATUS
# A configuration tree starts at a logic cell of ctrl and ends at logic of
# another unit, a status tree the other way. Each tree is measured per unit
# at its far end, as the half-perimeter of its driver and the loads there.
# The spare cells' tie nets are no part of the design's wire.
set config {}
set status {}
set design_hpwl 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL} || [string match $spare_prefix* [$net getName]]} {
        continue
    }
    set design_hpwl [expr {$design_hpwl + [net_hpwl $net]}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [transparent [$driver getInst]]} {
        continue
    }
    set source [unit_of [$driver getInst]]
    if {$source in {u_core_reset u_ctrl_reset}} {
        continue
    }
    lassign [fanout_tree $net] nets loads
    set by_unit {}
    foreach iterm $loads {
        if {![functional_load $iterm]} {
            continue
        }
        set unit [unit_of [$iterm getInst]]
        if {($source eq "u_ctrl") != ($unit eq "u_ctrl")} {
            dict lappend by_unit $unit $iterm
        }
    }
    if {[dict size $by_unit] == 0} {
        continue
    }
    set from [centre $driver]
    set total [tree_hpwl $nets]
    dict for {unit iterms} $by_unit {
        set length [hpwl [concat [list $from] [lmap iterm $iterms {centre $iterm}]]]
        set far 0.0
        foreach iterm $iterms {
            set far [expr {max($far, [distance $from [centre $iterm]])}]
        }
        set entry [list [$net getName] $length $far $total $iterms]
        if {$source eq "u_ctrl"} {
            dict lappend config $unit $entry
        } else {
            dict lappend status $source $entry
        }
    }
}

# REPORT
set channel [open $::env(REPORT) w]
puts $channel "database $::env(DATABASE)"
puts $channel "wires estimated from placement, lengths are half-perimeters (HPWL) in um, slack is setup at the slow corner in ns"
puts $channel ""
puts $channel [format "placed cells        %d" $placed]
puts $channel [format "spare cells         %d, %.0f um2" $spares $spare_area]
puts $channel [format "utilization         %.1f %%" $utilization]
puts $channel [format "setup WNS, slow     %.3f ns" [sta::worst_slack -max -corner slow]]
puts $channel [format "setup TNS, slow     %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $channel [format "signal HPWL         %.3f m" [expr {$design_hpwl / 1e6}]]
puts $channel ""
puts $channel [format "%-14s %6s %9s %8s %8s %18s %18s" cells count area_um2 "mean x" "mean y" "middle half x" "middle half y"]
foreach part {u_ctrl u_ctrl.u_axi {u_ctrl, rest}} {
    set entries $unit_cells($part)
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        lassign $entry x y size
        set area [expr {$area + $size}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $entries]
    lassign [middle_half $entries 0] x_low x_high
    lassign [middle_half $entries 1] y_low y_high
    puts $channel [format "%-14s %6d %9.0f %8.0f %8.0f %8.0f to %6.0f %8.0f to %6.0f" $part $count $area \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $x_low $x_high $y_low $y_high]
}
puts $channel ""

set inputs [get_ports -filter "direction == input" ctrl_*]
set outputs [get_ports -filter "direction == output" ctrl_*]
puts $channel "control port"
foreach direction {INPUT OUTPUT} {
    set rows [lsearch -all -inline -index 1 $port_rows $direction]
    set total 0.0
    foreach row $rows {
        set total [expr {$total + [lindex $row 2]}]
    }
    set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
    set farthest [lindex [lsort -real -decreasing -index 3 $rows] 0]
    if {$direction eq "INPUT"} {
        lassign [worst_path -from $inputs] slack start end
    } else {
        lassign [worst_path -to $outputs] slack start end
    }
    puts $channel [format "  %-6s ports %3d  HPWL total %8.0f  worst %6.0f (%s)  farthest logic %6.0f (%s)" \
        [string tolower $direction] [llength $rows] $total [lindex $worst 2] [lindex $worst 0] [lindex $farthest 3] [lindex $farthest 0]]
    puts $channel "         worst slack $slack from $start to $end"
}
puts $channel ""

# The handshake between the AXI slave (clk_ctrl) and the register file
# (clk_core) runs inside ctrl.
set ctrl_registers [all_registers -clock clk_ctrl]
set core_registers [all_registers -clock clk_core]
set sum_x 0.0
set sum_y 0.0
foreach inst $ctrl_registers {
    lassign [centre [sta::sta_to_db_inst $inst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $ctrl_registers]
puts $channel [format "clk_ctrl registers %d, mean at (%.0f, %.0f)" $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
foreach {label from to} [list "clk_ctrl to clk_core" $ctrl_registers $core_registers "clk_core to clk_ctrl" $core_registers $ctrl_registers] {
    lassign [worst_path -from $from -to $to] slack start end span
    puts $channel [format "  %-20s worst slack %s over %s um, from %s to %s" $label $slack $span $start $end]
}
puts $channel ""

foreach {title trees} [list "configuration, ctrl to" $config "status, to ctrl from" $status] {
    puts $channel $title
    puts $channel [format "  %-13s %5s %10s %8s %9s %8s %6s  %s" unit nets "HPWL total" worst farthest slack span "longest net; worst path"]
    set all_pins {}
    set all_nets {}
    set sum 0.0
    foreach unit [lsort -dictionary [dict keys $trees]] {
        set entries [dict get $trees $unit]
        set total 0.0
        set pins {}
        foreach entry $entries {
            set total [expr {$total + [lindex $entry 1]}]
            lappend pins {*}[lindex $entry 4]
            dict set all_nets [lindex $entry 0] 1
        }
        set sum [expr {$sum + $total}]
        lappend all_pins {*}$pins
        set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
        set farthest [lindex [lsort -real -decreasing -index 2 $entries] 0]
        lassign [worst_path -through [sta_pins $pins]] slack start end span
        puts $channel [format "  %-13s %5d %10.0f %8.0f %9.0f %8s %6s  %s; %s to %s" $unit [llength $entries] $total \
            [lindex $worst 1] [lindex $farthest 2] $slack $span [lindex $worst 0] $start $end]
    }
    lassign [worst_path -through [sta_pins $all_pins]] slack start end span
    puts $channel [format "  %-13s %5d %10.0f %8s %9s %8s %6s  %s to %s" all [dict size $all_nets] $sum "" "" $slack $span $start $end]
    puts $channel ""
}
puts $channel "A tree that reaches several units is counted once for each, and once in all. HPWL total and worst are per unit, from the"
puts $channel "driver to the loads in that unit; farthest is the longest driver to load distance (x plus y). span is"
puts $channel "the distance from the launching cell of the worst path to its capturing cell."
close $channel
puts [exec cat $::env(REPORT)]
