source flow/settings.tcl
source flow/common.tcl

set out $build/cts
file mkdir $out

load_checkpoint $build/stitch/stitch.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs are taken off the clock net while the register tree is built,
# and joined to it again below at an earlier point of the tree.
set sram_clocks {}
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    set pin [$inst findITerm A_CLK]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# CLOCK GATE PINS
# The clk_core gates come off the port net as well, so that the tree below
# serves the ungated registers alone. Each gate's subtree is built in the
# same run, and the gate is then hung on the register tree near its own
# registers, at the point that brings them level with their neighbours.
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
        $iterm disconnect
    }
}
set tree_roots [list [$core_net getName] [[[$block findBTerm clk_ctrl] getNet] getName]]
foreach gate $gates {
    lappend tree_roots [[[$gate findITerm GCLK] getNet] getName]
}

# TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# have 8 sinks at most. With -clk_nets the tool builds only the nets named,
# so every gated net is named. It splits the names at spaces and looks each
# up as it stands, so they go as one string and not as a Tcl list, whose
# braces around the escaped brackets would not be found.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -clk_nets [join $tree_roots] -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

proc pin_arrival {pin corner} {
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner " [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {$worst eq "" || $arrival > $worst} {
                set worst $arrival
            }
        }
    }
    $paths finish
    return $worst
}

# The timer's name of a database pin. Flattened names keep their brackets
# escaped in the database.
proc pin_name {iterm} {
    set name [[$iterm getInst] getName]
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    return $name/[[$iterm getMTerm] getName]
}

proc is_register {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# Register clock pins below a clock net, through tree buffers only.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend sinks $iterm
        } elseif {[string match clkbuf* [$inst getName]]} {
            lappend sinks {*}[tree_sinks [[$inst getFirstOutput] getNet]]
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival [pin_name $iterm] slow]}]
    }
    expr {$sum / [llength $iterms]}
}

proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Distance in um from a point to a net's pin box.
proc net_distance {net x y} {
    set box [$net getTermBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    ord::dbu_to_microns [expr {$dx + $dy}]
}

# Register tree nets, each with its driver's arrival and the mean arrival of
# the registers below it, all late at the slow corner.
proc register_tree_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        set net [$output getNet]
        if {[clock_port $net 0] ne "clk_core"} {
            continue
        }
        set sinks [tree_sinks $net]
        if {![llength $sinks]} {
            continue
        }
        lappend nets [list $net [pin_arrival [pin_name $output] slow] [mean_arrival $sinks]]
    }
    return $nets
}

# A clock cell on a new net ahead of the given loads, placed at x y, with its
# input on the given net if there is one. The net must not share the cell's
# name, which a Verilog reader refuses.
proc add_clock_cell {net loads master name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    if {$net ne ""} {
        [$cell findITerm A] connect $net
    }
    [$cell findITerm X] connect $output
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
}

# CLOCK GATES
# The gates hang on the register tree as units: a gate alone, or a feed
# buffer with up to 8 gates of like latency close around it. A feed buffer
# keeps the gates' wires off the tree net and lets neighbouring gates share
# one tap. A unit's latency runs from its input to the mean of the registers
# behind its gates. It is measured first with a clock of its own on each gate's
# CLK pin and an estimate for the feed buffer, and again once the units hang
# on the tree. Each unit goes on the register tree net, with room under the
# fanout limit, whose arrival plus the unit's latency comes nearest the mean
# of the ungated registers below that net, weighed against the wire to it.
# Units with the longest latency choose first, since fewer nets are early
# enough for them.
proc gated_sinks {gates} {
    set sinks {}
    foreach gate $gates {
        lappend sinks {*}[tree_sinks [[$gate findITerm GCLK] getNet]]
    }
    return $sinks
}

proc unit_latency {input gates} {
    expr {[mean_arrival [gated_sinks $gates]] - [pin_arrival [pin_name $input] slow]}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GATED LEAVES
# The tree builder clusters sinks only on nets of over 200 sinks, so each
# gated subtree ends on branch buffers that drive their registers directly,
# up to 700 um apart (the tree of recover-5: 62 leaves whose registers span over 250 um).
# In recover-4, placement parasitics gave such registers 86 ps of slew at most; routed,
# up to 285 ps, and the first ECO round's clock driver rule then buffered
# them, after the hold repair of the tree stage, so the entry registers of the
# receivers came later than the registers that feed them and the later rounds
# added hold buffers. A gated leaf whose pins span more than the limit is split
# here into groups of up to the group span, each behind a leaf buffer, so the
# tree is timed and repaired as it will be routed.
set gated_leaf_limit 250             ;# um, half perimeter of a leaf net's pins
set gated_leaf_span 120              ;# um, half perimeter of a group's pins
set leaf_count 0

proc subtree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            lappend nets {*}[subtree_nets [[$inst getFirstOutput] getNet]]
        }
    }
    return $nets
}

proc node_span {nodes} {
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Nodes {x y iterm} are cut in half across the longer side of their box
# until each group spans the given half perimeter at most.
proc split_by_span {nodes span} {
    if {[llength $nodes] <= 1 || [node_span $nodes] <= $span} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_span [lrange $sorted 0 $half-1] $span] [split_by_span [lrange $sorted $half end] $span]
}

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

set split_leaves 0
foreach gate $gates {
    foreach net [subtree_nets [[$gate findITerm GCLK] getNet]] {
        set nodes {}
        set branch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match clkbuf* [[$iterm getInst] getName]]} {
                set branch 1
                break
            }
            lappend nodes [list {*}[pin_centre $iterm] $iterm]
        }
        if {$branch || [llength $nodes] < 2 || [node_span $nodes] <= [ord::microns_to_dbu $gated_leaf_limit]} {
            continue
        }
        incr split_leaves
        foreach group [split_by_span $nodes [ord::microns_to_dbu $gated_leaf_span]] {
            add_clock_cell $net [lmap node $group {lindex $node 2}] $cts_leaf_buffer clkbuf_span_$leaf_count \
                [median [lmap node $group {lindex $node 0}]] [median [lmap node $group {lindex $node 1}]]
            incr leaf_count
        }
    }
}
utl::report "$split_leaves gated leaves over $gated_leaf_limit um split behind $leaf_count leaf buffers"
estimate_parasitics -placement

set gate_pins {}
foreach gate $gates {
    lappend gate_pins [get_pins [pin_name [$gate findITerm CLK]]]
}
create_clock -name gate_probe -period 10.0 $gate_pins
set_propagated_clock [get_clocks gate_probe]
sta::worst_slack -max
set probe [dict create]
foreach gate $gates {
    dict set probe $gate [unit_latency [$gate findITerm CLK] [list $gate]]
}
delete_clock [get_clocks gate_probe]

set free [lsort -real -decreasing -index 1 [lmap gate $gates {list $gate [dict get $probe $gate]}]]
set units {}
set latencies [dict create]
set feed_radius [ord::microns_to_dbu $gate_feed_radius]
while {[llength $free]} {
    lassign [lindex $free 0] seed seed_latency
    lassign [pin_centre [$seed findITerm CLK]] seed_x seed_y
    set members [list $seed]
    set rest {}
    foreach entry [lrange $free 1 end] {
        lassign $entry gate latency
        lassign [pin_centre [$gate findITerm CLK]] x y
        if {[llength $members] < $cts_cluster_size && abs($x - $seed_x) + abs($y - $seed_y) <= $feed_radius
                && abs($latency - $seed_latency) <= $gate_feed_spread} {
            lappend members $gate
        } else {
            lappend rest $entry
        }
    }
    set free $rest
    set latency [tcl::mathop::+ {*}[lmap gate $members {dict get $probe $gate}]]
    set latency [expr {$latency / [llength $members]}]
    if {[llength $members] == 1} {
        set input [$seed findITerm CLK]
    } else {
        set sum_x 0
        set sum_y 0
        foreach gate $members {
            lassign [pin_centre [$gate findITerm CLK]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name clkbuf_gate_[llength $units]
        add_clock_cell "" [lmap gate $members {$gate findITerm CLK}] $gate_feed_buffer $name \
            [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        set input [[$block findInst $name] findITerm A]
        set latency [expr {$latency + $gate_feed_delay}]
    }
    lappend units [list $input $members]
    dict set latencies $input $latency
}
set feeds [llength [lsearch -all -regexp [lmap unit $units {llength [lindex $unit 1]}] {^[2-9]}]]
utl::report "[llength $gates] clock gates in [llength $units] units, $feeds of them behind a feed buffer"

# Sign-off holds the registers on port paths near the clock's mean arrival,
# so a unit with such registers aims at the mean of the whole register tree
# instead of that of its neighbours. The gated registers are found on the
# port paths once the units hang on the tree and their clocks arrive.
proc port_units_of {units} {
    set cells [dict create]
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_output_delay]} {
            dict set cells [get_full_name [get_cells -of_objects [$end pin]]] 1
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach cell [get_cells -quiet -of_objects [[[$end path] start_path] pin]] {
            dict set cells [get_full_name $cell] 1
        }
    }
    set found [dict create]
    foreach unit $units {
        lassign $unit input members
        foreach sink [gated_sinks $members] {
            if {[dict exists $cells [string map [list \\ {}] [[$sink getInst] getName]]]} {
                dict set found $input 1
                break
            }
        }
    }
    return $found
}

set port_units [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
    sta::worst_slack -max
    if {$pass} {
        set port_units [port_units_of $units]
        utl::report "[dict size $port_units] units hold registers on port paths"
        foreach unit $units {
            lassign $unit input members
            dict set latencies $input [unit_latency $input $members]
        }
        foreach unit $units {
            [lindex $unit 0] disconnect
        }
        estimate_parasitics -placement
        sta::worst_slack -max
    }
    set register_nets [register_tree_nets]
    set loads [dict create]
    set shared [dict create]
    foreach entry $register_nets {
        dict set loads [lindex $entry 0] [load_count [lindex $entry 0]]
        dict set shared [lindex $entry 0] 0
    }
    set tree_mean [mean_arrival [tree_sinks $core_net]]
    set order [lsort -real -decreasing -index 1 [lmap unit $units {list $unit [dict get $latencies [lindex $unit 0]]}]]
    set hung {}
    foreach entry $order {
        lassign $entry unit latency
        lassign $unit input members
        lassign [pin_centre $input] x y
        set reference [expr {[dict exists $port_units $input] ? $tree_mean : ""}]
        set best ""
        foreach candidate $register_nets {
            lassign $candidate net arrival below
            if {[dict get $loads $net] >= $cts_cluster_size || [dict get $shared $net] >= $gates_per_net} {
                continue
            }
            set distance [net_distance $net $x $y]
            set error [expr {$arrival + $latency - ($reference eq "" ? $below : $reference)}]
            set cost [expr {abs($error) + $gate_wire_weight * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $distance $error]
            }
        }
        if {$best eq ""} {
            utl::error FLW 64 "no register tree net has room for [[$input getInst] getName]"
        }
        lassign $best cost net distance expected
        $input connect $net
        dict incr loads $net
        dict incr shared $net
        lappend hung [list $unit $net $distance $expected]
    }
    estimate_parasitics -placement
}

# Units that came out more than the tolerance off their reference move to
# the net that the measured error says is right. The error at another net is
# the present one shifted by the difference of the two nets' arrivals.
for {set round 0} {$round < $gate_refine_rounds} {incr round} {
    sta::worst_slack -max
    set register_nets [register_tree_nets]
    set arrivals [dict create]
    set loads [dict create]
    set shared [dict create]
    foreach entry $register_nets {
        lassign $entry net arrival below
        dict set arrivals $net [list $arrival $below]
        dict set loads $net [load_count $net]
        dict set shared $net 0
    }
    foreach entry $hung {
        dict incr shared [lindex $entry 1]
    }
    set tree_mean [mean_arrival [tree_sinks $core_net]]
    set moved 0
    for {set index 0} {$index < [llength $hung]} {incr index} {
        lassign [lindex $hung $index] unit net distance expected
        lassign $unit input members
        set reference [expr {[dict exists $port_units $input] ? $tree_mean : ""}]
        set gated [mean_arrival [gated_sinks $members]]
        lassign [dict get $arrivals $net] tap_arrival tap_below
        set error [expr {$gated - ($reference eq "" ? $tap_below : $reference)}]
        if {abs($error) <= $gate_tolerance} {
            continue
        }
        lassign [pin_centre $input] x y
        set best [list [expr {abs($error) + $gate_wire_weight * $distance}] $net $distance $error]
        foreach candidate $register_nets {
            lassign $candidate other arrival below
            if {$other eq $net || [dict get $loads $other] >= $cts_cluster_size || [dict get $shared $other] >= $gates_per_net} {
                continue
            }
            set other_distance [net_distance $other $x $y]
            set predicted [expr {$gated + $arrival - $tap_arrival - ($reference eq "" ? $below : $reference)}]
            set cost [expr {abs($predicted) + $gate_wire_weight * $other_distance}]
            if {$cost < [lindex $best 0]} {
                set best [list $cost $other $other_distance $predicted]
            }
        }
        lassign $best cost other other_distance predicted
        if {$other eq $net} {
            continue
        }
        $input disconnect
        $input connect $other
        dict incr loads $net -1
        dict incr shared $net -1
        dict incr loads $other
        dict incr shared $other
        lset hung $index [list $unit $other $other_distance $predicted]
        incr moved
    }
    estimate_parasitics -placement
    utl::report "refinement round $round: $moved units moved"
    if {!$moved} {
        break
    }
}

# Each unit's registers against their reference, as hung.
sta::worst_slack -max
set tree_mean [mean_arrival [tree_sinks $core_net]]
set channel [open $out/gates.rpt w]
puts $channel [format "%-44s %-28s %5s %6s %8s %8s %8s %8s %4s  %s" "gate or feed buffer" "tree net" loads um latency gated expected error port gates]
set errors {}
set rows {}
foreach entry $hung {
    lassign $entry unit net distance expected
    lassign $unit input members
    set gated [mean_arrival [gated_sinks $members]]
    set port [dict exists $port_units $input]
    set error [expr {$gated - ($port ? $tree_mean : [mean_arrival [tree_sinks $net]])}]
    lappend errors $error
    lappend rows [format "%-44s %-28s %5d %6.0f %8.3f %8.3f %8.3f %8.3f %4s  %s" [[$input getInst] getName] \
        [$net getName] [load_count $net] $distance [unit_latency $input $members] $gated $expected $error [expr {$port ? "yes" : ""}] \
        [join [lmap gate $members {regsub {\.u_cell$} [$gate getName] {}}] " "]]
}
puts $channel [join [lsort $rows] \n]
set errors [lsort -real $errors]
set summary [format "%d units hung, their registers against their reference %.3f to %.3f ns, median %.3f ns (slow, late)" \
    [llength $errors] [lindex $errors 0] [lindex $errors end] [lindex $errors [expr {[llength $errors] / 2}]]]
puts $channel $summary
close $channel
utl::report $summary

# SRAM EARLY CLOCKS
# Each SRAM's clock pin is driven by a buffer of its own, fed from the
# ungated tree net whose arrival lies its type's advance ahead of the registers' mean.
# The read path gains the advance, and the SRAM inputs, whose hold needs
# reach about 1 ns at the slow corner, gain it in hold.
set core_mean [mean_clock_arrival clk_core slow]
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {[clock_port $net 0] ne "clk_core"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend tree_nets [list $net [$inst getName] [pin_arrival [$inst getName]/X slow] $x $y]
}

set sram_buffer_delay 0.15           ;# estimated, buffer and its short net
set index 0
foreach entry $sram_clocks {
    lassign $entry inst root_net
    set advance [expr {[[$inst getMaster] getName] eq $fifo_macro ? $fifo_clock_advance : $table_clock_advance}]
    set target [expr {$core_mean - $advance - $sram_buffer_delay}]
    set clock_pin [$inst findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {[$pin_box yMin] - [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]}]
    set best ""
    foreach candidate $tree_nets {
        lassign $candidate net driver arrival x y
        if {[llength [$net getITerms]] > $cts_cluster_size || $arrival > $target} {
            continue
        }
        # 1 ns of arrival weighs as much as 200 um of wire
        set cost [expr {($target - $arrival) + 5e-3 * [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $driver]
        }
    }
    if {$best eq ""} {
        utl::error FLW 61 "no tree net arrives [format %.2f $advance] ns ahead of the registers for [$inst getName]"
    }
    lassign $best cost net driver
    add_clock_cell $net [list $clock_pin] $sram_clock_buffer sram_clock_$index $pin_x $pin_y
    utl::report "[$inst getName] clocked from $driver"
    incr index
}
foreach net [lsort -unique [lmap entry $sram_clocks {lindex $entry 1}]] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
detailed_placement
estimate_parasitics -placement

# CLOCK NET FANOUT
# The tree builder can leave the root of a small tree over the fanout limit
# (16 branches under clkbuf_0_clk_ctrl). The loads of such a net are split by
# place under buffers of the root's size, and the delay below levels clk_ctrl
# again.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [lsearch -all -inline -exact -not [lmap iterm [$net getITerms] \
        {expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] ""]
    if {[llength $loads] <= $cts_cluster_size} {
        continue
    }
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set groups [expr {([llength $sorted] + $cts_cluster_size - 1) / $cts_cluster_size}]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $sorted] / $groups}]
        set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
        set members [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        add_clock_cell $net $members $cts_root_buffer clkbuf_split_$split \
            [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        incr split
    }
}
utl::report "$split buffers split clock nets over the fanout limit"
estimate_parasitics -placement

# CLK_CTRL DELAY
# The clk_ctrl tree is small and early. Delay cells at its root bring its
# registers' mean arrival to that of clk_core, for hold at the crossings.
set ctrl_port_net [[$block findBTerm clk_ctrl] getNet]
for {set step 0} {$step < 12} {incr step} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_ctrl slow]}]
    utl::report [format "clk_ctrl %.3f ns ahead of clk_core" $gap]
    if {$gap < 0.1} {
        break
    }
    set cell [expr {$gap > 0.5 ? $ctrl_delay_cell : $ctrl_trim_cell}]
    set loads [$ctrl_port_net getITerms]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    add_clock_cell $ctrl_port_net $loads $cell clk_ctrl_delay_$step $x $y
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# TREE REPORT
proc report_tree {path} {
    set channel [open $path w]
    foreach clock {clk_core clk_ctrl} {
        foreach corner $::corner_names {
            puts $channel [format "%-9s %-5s mean register arrival %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    foreach entry $::sram_clocks {
        set name [[lindex $entry 0] getName]
        foreach corner $::corner_names {
            puts $channel [format "%-40s %-5s clock pin arrival %.3f ns" $name $corner [pin_arrival $name/A_CLK $corner]]
        }
    }
    close $channel
    utl::redirectFileAppendBegin $path
    report_clock_latency
    report_clock_skew
    utl::redirectFileEnd
}
report_tree $out/tree.rpt
puts [exec cat $out/tree.rpt]

# CHAIN ORDER BY CLOCK LEAF
# Each chain is stitched again now that the leaves are known, leaf by leaf,
# so that links inside a leaf see no skew and only the links between leaves
# can need hold buffers in shift. Leaves follow the stitch's serpentine by
# their centres, and the flops of a leaf are taken nearest first.
proc chain_flops {path} {
    set channel [open $path r]
    set chains {}
    set names {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain } $line]} {
            set header $line
            set names {}
        } elseif {$line eq ""} {
            if {[info exists header]} {
                lappend chains [list $header $names]
                unset header
            }
        } else {
            lappend names $line
        }
    }
    close $channel
    return $chains
}

proc flop_location {name} {
    lmap value [[[ord::get_db_block] findInst $name] getLocation] {ord::dbu_to_microns $value}
}

proc leaf_order {names} {
    set band_height 30.24            ;# as in the stitch
    set members [dict create]
    foreach name $names {
        set leaf [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
        dict lappend members [$leaf getName] $name
    }
    set keyed {}
    dict for {leaf flops} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach name $flops {
            lassign [flop_location $name] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $flops]}]
        set y [expr {$sum_y / [llength $flops]}]
        set band [expr {int(($::die_height - $y) / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flops]
    }
    set ordered {}
    set here ""
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set left [lindex $entry 2]
        while {[llength $left]} {
            set best 0
            if {$here ne ""} {
                set best_distance ""
                for {set position 0} {$position < [llength $left]} {incr position} {
                    lassign [flop_location [lindex $left $position]] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $position
                        set best_distance $distance
                    }
                }
            }
            set name [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $name
            set here [flop_location $name]
        }
    }
    return [list $ordered [dict size $members]]
}

proc synchronizer {name} {
    string match {u_c*_reset/chain_*} $name
}

# The pin that carries the chain's end toward scan_out, found back from the port through buffers.
proc chain_end_load {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set load $bterm
    set net [$bterm getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 62 "$port_name has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list $load $inst]
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            utl::error FLW 63 "$port_name is driven through [$inst getName], not a buffer"
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
}

# Buffers whose output reaches nothing after the restitch are removed.
proc remove_dangling {nets} {
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend nets $input
        incr removed
    }
    return $removed
}

set chains [chain_flops $build/stitch/chains.txt]
set channel [open $out/chains.txt w]
set leaf_links 0
set old_nets {}
foreach entry $chains {
    lassign $entry header names
    set index [lindex $header 1]

    # The clk_ctrl flops stay a segment of their own at the start of chain 0.
    set ctrl_flops {}
    set core_flops {}
    foreach name $names {
        if {[clock_port [[[$block findInst $name] findITerm CLK] getNet]] eq "clk_ctrl"} {
            lappend ctrl_flops $name
        } else {
            lappend core_flops $name
        }
    }
    lassign [leaf_order $ctrl_flops] ordered ctrl_leaves
    lassign [leaf_order $core_flops] core_ordered core_leaves
    lappend ordered {*}$core_ordered
    set end [expr {[llength $ordered] - 1}]
    while {[synchronizer [lindex $ordered $end]]} {
        incr end -1
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    incr leaf_links [expr {$ctrl_leaves + $core_leaves - 1}]

    lassign [chain_end_load "scan_out\[$index\]"] end_load old_last
    set previous [[[$block findInst [lindex $names 0]] findITerm SCD] getNet]
    foreach name $ordered {
        set scan_data [[$block findInst $name] findITerm SCD]
        if {[$scan_data getNet] ne $previous} {
            lappend old_nets [$scan_data getNet]
        }
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[[$block findInst $name] findITerm Q] getNet]
    }
    lappend old_nets [$end_load getNet]
    $end_load disconnect
    $end_load connect $previous

    puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] [llength $ordered]"
    puts $channel [join $ordered \n]
    puts $channel ""
}
close $channel
set removed [remove_dangling [lsort -unique $old_nets]]
utl::report "chains restitched by clock leaf: $leaf_links links between leaves, $removed buffers left without loads removed"
estimate_parasitics -placement

# FANOUT TREES AGAIN
# The tree builder moves clock gates, some across a FIFO (release 1.1:
# u_fifo[3]'s input gate from its channel to above the SRAM), and their
# scan_en and test_mode pins go with them. The fanout trees of global
# placement are sized again to their goal, with the case analysis lifted.
set tree_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^tree_\d+$} [$inst getName]]} {
        lappend tree_cells $inst
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set swaps [size_tree_buffers $tree_cells]
set_case_analysis 0 [get_ports {scan_en test_mode}]
utl::report "fanout trees: $swaps size steps on [llength $tree_cells] buffers after the clock tree"

# TIMING REPAIR
# The case analysis on scan_en is lifted for the hold repair, so that the
# links of the scan chains get their hold fixed as well.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set channel [open $out/cts.rpt w]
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
utl::redirectFileAppendBegin $out/cts.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_tree $out/tree_final.rpt
puts [exec cat $out/cts.rpt]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 >> $out/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end > $out/hold_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/cts.odb
