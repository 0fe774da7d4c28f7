source flow/settings.tcl
source flow/common.tcl
source flow/parasitics.tcl

# Two rounds of edits and repair, the first on the routed database and the
# second on the first round's, and two rounds of timing repair alone, each
# with the extraction of its input.
set stage $::env(STAGE)
set out $build/$stage
set extraction $::env(EXTRACTION)
file mkdir $out

set ::clock_tree_built 1
load_checkpoint $::env(SOURCE_DB)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The extraction stage wrote them from the same database. Nets that the repairs
# change are estimated from the global route until the final stage extracts.
remove_fillers
read_corner_spefs $extraction

proc report_state {channel label} {
    puts $channel "$label"
    foreach corner $::corner_names {
        puts $channel [format "  setup WNS, TNS %-5s %8.3f %10.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
        puts $channel [format "  hold  WNS, TNS %-5s %8.3f %10.3f ns" $corner \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    # sta::max_fanout_violation_count crashes in this build, so fanout is left to the final reports
    puts $channel [format "  slew, capacitance violations %d %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
set report [open $out/eco.rpt w]
report_state $report "routed, extracted"

# Pins, masters and places of every net, to find the nets whose wires the
# ECO invalidates.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set nets_before [net_signatures]
set cell_count [llength [$block getInsts]]
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
    }
}
global_route -start_incremental

# The timer's pin of a database pin. Database names escape the brackets.
proc sta_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Antenna diodes hang on nets as loads, but count for no fanout or place.
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Register clusters of a clock leaf: a set of loads {iterm x y} whose bounding
# box is wider and taller together than span (in database units) is split in
# two by two-means, seeded at its extremes along its longer side, and each part
# again, until every cluster fits the span.
proc cluster_centre {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
proc nearest_centre {centres x y} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    return $best
}
proc split_clusters {loads span} {
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] < 2 || $width + $height <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
    set parts {}
    for {set round 0} {$round < 20} {incr round} {
        set parts [list {} {}]
        foreach load $sorted {
            lassign $load iterm x y
            lset parts [nearest_centre $centres $x $y] end+1 $load
        }
        set moved [list [cluster_centre [lindex $parts 0]] [cluster_centre [lindex $parts 1]]]
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return [concat [split_clusters [lindex $parts 0] $span] [split_clusters [lindex $parts 1] $span]]
}
# The widest register spread, width and height together, that one leaf buffer
# drives: 6 registers over it gave 0.182 ns at typical (run layout-5).
set cluster_span 100

# CELL EDITS
# The timing-only rounds leave the clock nets alone, since a changed clock net
# is estimated with no wire until it is extracted. They still relieve long
# nets and slow SRAM inputs (below), the last round excepted, and repair
# timing.
set timing_only [expr {[info exists ::env(TIMING_ONLY)] && $::env(TIMING_ONLY)}]
if {!$timing_only} {
    # CLOCK GATE OUTPUTS
    # The tree builder puts a gated subtree's root at its registers, and a
    # clock gate placed near its enable logic then drives the wire to it with
    # its one size. The slow edge makes that subtree late, which breaks hold
    # into it. A buffer at the gate's output takes the wire.
    set gate_slew_limit 0.2
    set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set inserted 0
    set buffered_gates {}
    foreach pin [get_pins */GCLK] {
        set slew [get_property $pin slew_max]
        if {$slew <= $gate_slew_limit} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell [lindex $clock_buffer_sizes end] -net $net \
            -buffer_name ${stage}_clock_$inserted -net_name ${stage}_clock_${inserted}_out
        puts $report [format "clock gate output %s buffered by ${stage}_clock_%d, %.3f ns" [get_full_name $pin] $inserted $slew]
        lappend buffered_gates [get_full_name [get_cells -of_objects $pin]]
        incr inserted
    }

    # CLOCK PIN SLEW
    # A tree buffer over the typical-corner target steps up one size. A clock
    # gate, whose cell has one size, gets a buffer after it.
    set channel [open $extraction/clock_slew.txt r]
    set clock_drivers [split [string trim [read $channel]] \n]
    close $channel
    foreach line $clock_drivers {
        lassign $line name slew
        if {$name in $buffered_gates} {
            continue
        }
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set size [lsearch $clock_buffer_sizes $master]
        if {$size >= 0 && $size < [llength $clock_buffer_sizes] - 1} {
            set larger [lindex $clock_buffer_sizes [expr {$size + 1}]]
            replace_cell $name $larger
            puts $report "clock driver $name $master to $larger, $slew ns"
        } elseif {$size < 0} {
            set net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            insert_buffer -buffer_cell [lindex $clock_buffer_sizes end] -net $net \
                -buffer_name ${stage}_clock_$inserted -net_name ${stage}_clock_${inserted}_out
            puts $report "clock driver $name $master buffered by ${stage}_clock_$inserted, $slew ns"
            incr inserted
        } else {
            # A largest buffer far from its registers gets a buffer at the
            # centre of each cluster of them, which drives the short wires
            # there. Registers spread wider than the cluster span are split
            # first, since one buffer between them would still drive long
            # wires. Antenna diodes count for no place and go with the
            # nearest cluster.
            set inst [sta::sta_to_db_inst $cell]
            set registers {}
            set diodes {}
            foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || [string match clkload* [$load getName]]} {
                    continue
                }
                lassign [$load getLocation] x y
                if {[is_diode $load]} {
                    lappend diodes [list $iterm $x $y]
                } else {
                    lappend registers [list $iterm $x $y]
                }
            }
            if {[llength $registers] == 0} {
                puts $report "clock driver $name $master drives no register, $slew ns"
                continue
            }
            set clusters [split_clusters $registers [ord::microns_to_dbu $cluster_span]]
            set centres {}
            foreach cluster $clusters {
                lappend centres [cluster_centre $cluster]
            }
            set members [lrepeat [llength $clusters] {}]
            for {set i 0} {$i < [llength $clusters]} {incr i} {
                foreach load [lindex $clusters $i] {
                    lset members $i end+1 [sta_pin [lindex $load 0]]
                }
            }
            foreach diode $diodes {
                lassign $diode iterm x y
                set nearest [nearest_centre $centres $x $y]
                lset members $nearest end+1 [sta_pin $iterm]
            }
            for {set i 0} {$i < [llength $clusters]} {incr i} {
                lassign [lindex $centres $i] x y
                set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                insert_buffer -buffer_cell [lindex $clock_buffer_sizes end] -load_pins [lindex $members $i] \
                    -location $location -buffer_name ${stage}_clock_$inserted -net_name ${stage}_clock_${inserted}_out
                puts $report "clock driver $name $master relieved by ${stage}_clock_$inserted at [llength [lindex $clusters $i]] of its [llength $registers] registers, $slew ns"
                incr inserted
            }
        }
    }

    # CLOCK NET FANOUT
    # The kit's fanout limit of 8 holds on clock nets too. A tree net over it
    # gives its farther half to a new buffer beside those loads.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} {
                incr sinks
            }
        }
        if {$sinks <= 8} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
        }
        set farther [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $farther {
            lassign $load distance iterm x y
            lappend pins [sta_pin $iterm]
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $farther]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $farther]}]]]
        insert_buffer -buffer_cell [lindex $clock_buffer_sizes end] -load_pins $pins -location $location \
            -buffer_name ${stage}_clock_$inserted -net_name ${stage}_clock_${inserted}_out
        puts $report "clock net [$net getName] with [llength $loads] loads split by ${stage}_clock_$inserted"
        incr inserted
    }
}

# LONG NETS
# Global placement leaves some single-drive gates far from their loads,
# mostly between the group and table bands. A net is relieved when its driver
# edge is slow or its load is over 90% of the driver's own Liberty limit. The
# other 10% is kept for the reroute, which can lengthen a net that no later
# round then sees (run layout-8: the second round's reroute took
# group_fifo_record[234] from 0.22 to 0.34 pF).
# A gate or register gets a buffer beside it. A buffer never gets another in
# series. It steps up to the smallest size that holds its load, and one that
# is already the largest gets a twin on the same input for its farther loads.
set driver_slew_limit 1.5
set load_share 0.9
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The twin of a buffer takes the farther half of its loads and is placed at
# their centre, so that no load passes one more buffer.
proc split_loads {cell name} {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm X] getNet]
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    if {[llength $loads] < 2} {
        return 0
    }
    # The twin loads the buffer's input net by one more pin, which must stay
    # within the fanout limit of 8.
    set inputs 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            incr inputs
        }
    }
    if {$inputs >= 8} {
        return 0
    }
    set farther [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    make_instance $name [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
    set output [make_net ${name}_out]
    connect_pin [get_nets -of_objects [get_pins [get_full_name $cell]/A]] $name/A
    connect_pin $output $name/X
    set sum_x 0
    set sum_y 0
    foreach load $farther {
        lassign $load distance iterm x y
        set pin [sta_pin $iterm]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin $output $pin
        incr sum_x $x
        incr sum_y $y
    }
    set twin [[ord::get_db_block] findInst $name]
    $twin setLocation [expr {$sum_x / [llength $farther]}] [expr {$sum_y / [llength $farther]}]
    $twin setPlacementStatus PLACED
    return 1
}

# Every net is judged before the first of these edits.
read_capacitance_limits
set long_nets {}
foreach pin [get_pins -filter "direction == output" */*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    set use [capacitance_use $pin]
    if {$use ne "" && ($slew > $driver_slew_limit || [lindex $use 0] > $load_share)} {
        lappend long_nets [list $pin $slew {*}$use]
    }
}

# The fourth round is the last (mk/flow.mk). It only lists these nets, since
# no hold repair on extracted wires follows it, and a new buffer or a larger
# driver makes the paths behind it faster (run layout-9: hold -0.016 ns after
# the then last round). The final stage fails on a load that stays over 90%.
set last_round [expr {$stage eq "eco4"}]
set net_buffers 0
set resized 0
set split 0
set left 0
foreach entry $long_nets {
    lassign $entry pin slew ratio corner load limit
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set line [format "%s (%s), %.3f ns, %.3f pF, %.0f%% of its limit at %s" [get_full_name $pin] $master \
        $slew [expr {$load * 1e12}] [expr {100 * $ratio}] $corner]
    set position [lsearch $buffer_sizes $master]
    if {$last_round} {
        puts $report "$line, left"
        incr left
    } elseif {$position < 0} {
        set inst [sta::sta_to_db_inst $cell]
        set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -location $location \
            -buffer_name ${stage}_net_$net_buffers -net_name ${stage}_net_${net_buffers}_out
        puts $report "$line, buffered by ${stage}_net_$net_buffers"
        incr net_buffers
    } else {
        set larger ""
        foreach size [lrange $buffer_sizes [expr {$position + 1}] end] {
            if {$load <= $load_share * $capacitance_limit($corner,$size,X)} {
                set larger $size
                break
            }
        }
        if {$larger ne ""} {
            replace_cell [get_full_name $cell] $larger
            puts $report "$line, resized to $larger"
            incr resized
        } elseif {[split_loads $cell ${stage}_net_$net_buffers]} {
            puts $report "$line, split by ${stage}_net_$net_buffers"
            incr net_buffers
            incr split
        } else {
            puts $report "$line, left"
            incr left
        }
    }
}
puts $report "long nets [llength $long_nets]: buffered [expr {$net_buffers - $split}], resized $resized, split $split, left $left"

# SRAM INPUT SLEW
# The SRAM inputs allow 0.6 ns of slew. A pin whose long wire slows its edge
# gets a buffer beside it, below the macro's halo. Every round but the last
# does this, since a round's hold repair can slow an SRAM input's edge (run
# recover-4: after the second round, u_fifo[3] A_DIN[31] at 1.18 ns, driven
# by a hold delay cell 140 um away, which the third round, then without this
# rule, left); the last round lists such pins for the final stage's
# electrical report.
set macro_slew_limit 0.45
set pin_buffers 0
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set pin [sta_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew <= $macro_slew_limit} {
            continue
        }
        if {$last_round} {
            puts $report [format "%s at %.3f ns, left" [get_full_name $pin] $slew]
            continue
        }
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 2.0}]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
            -buffer_name ${stage}_pin_$pin_buffers -net_name ${stage}_pin_${pin_buffers}_out
        puts $report [format "%s buffered by ${stage}_pin_%d, %.3f ns" [get_full_name $pin] $pin_buffers $slew]
        incr pin_buffers
    }
}

# DRIVERS ON CRITICAL WIRES
# On a path within $wire_slack of its limit at the slow corner, a single-drive
# gate or register whose edge is slower than $wire_slew is mostly driving wire,
# and takes the double drive of its own function where the approved list has
# one. The long-net rule above leaves edges up to 1.5 ns, and release 1.1's
# worst path ran through six such drivers at 0.69 to 1.17 ns into 48 to 142 fF.
set wire_slack 0.3
set wire_slew 0.6
set channel [open $build/cells/approved.txt r]
set approved [split [string trim [read $channel]] \n]
close $channel
set wire_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $wire_slack \
        -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        if {[regexp {^(sg13g2_\w+)_1$} [get_property $cell ref_name] -> base] && "${base}_2" in $approved
                && [get_property $pin slew_max] > $wire_slew} {
            dict set wire_drivers [get_full_name $cell] [list ${base}_2 [get_property $pin slew_max] [get_property $path_end slack]]
        }
    }
}
dict for {name entry} $wire_drivers {
    lassign $entry larger slew slack
    if {$last_round} {
        puts $report [format "%s at %.3f ns on a path at %.3f ns, left" $name $slew $slack]
    } else {
        replace_cell $name $larger
        puts $report [format "%s at %.3f ns on a path at %.3f ns, resized to %s" $name $slew $slack $larger]
    }
}
puts $report "drivers on critical wires [dict size $wire_drivers]"

# REPAIR
# repair_design is left out: it sees the nets that it changes with no wire,
# and rebuilt long nets with its smallest buffers.
# Hold repaired to 0.05 ns with the changed nets estimated read -0.05 to
# -0.06 ns at the fast corner once they were routed and extracted, and +0.006 ns
# at sign-off after the last round (run layout-5): an ECO round repairs hold to
# a margin of its own, twice the flow's.
set eco_hold_margin [expr {2 * $hold_margin}]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
report_state $report "after repair, changed nets estimated"

# PLACEMENT
# Unchanged cells are locked, so that only new, resized and moved cells are
# legalized. A changed cell that was firm (the FIFO capture registers and the
# tree buffers) is set free.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master status location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    } else {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# A resized cell that legalization can place only far from where it stood
# takes its former size and place back. Where rows are full, such as in a
# FIFO channel, the nearest free site can lie across a FIFO, and the rounds
# after the second leave the clock nets alone, so a register's clock leaf
# would follow it the long way round (run reset-4: u_fifo[4]'s
# input_record[26], moved 153 um from its channel to above the FIFO, gave its
# clock leaf 0.244 ns of slew at the typical corner).
set eco_displacement_limit [ord::microns_to_dbu 30.0]
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
    }
    lassign [dict get $cells_before $name] master status location
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {$master ne [[$inst getMaster] getName] &&
        abs($new_x - $x) + abs($new_y - $y) > $eco_displacement_limit} {
        puts $report [format "%s resized to %s and moved %.1f um, back to %s" $name [[$inst getMaster] getName] \
            [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]] $master]
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setLocation $x $y
        lappend reverted $inst
    }
}
if {[llength $reverted]} {
    # Every other cell that stood before the round stays where the first
    # pass put it; the round's new cells may make room.
    set relocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] && $inst ni $reverted} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    detailed_placement
    foreach inst $relocked {
        $inst setPlacementStatus PLACED
    }
}
puts $report "resized cells taken back after legalization [llength $reverted]"
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTING
set changed 0
set nets_after [net_signatures]
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts $report "cells added [expr {[llength [$block getInsts]] - $cell_count}], nets rerouted $changed"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
}
check_antennas -report_file $out/antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 93 "the ECO left unrouted nets"
}
close $report
puts [exec cat $out/eco.rpt]

write_db $out/eco.odb
