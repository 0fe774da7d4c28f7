source flow/settings.tcl
source flow/common.tcl

set out $build/gpl
file mkdir $out

load_checkpoint $build/pdn/pdn.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
check_endpoints
check_macros
check_macro_supply

# SRAM CAPTURE REGISTERS
# Every DOUT pin drives its capture register alone. The registers are fixed
# under their pins before placement, in the two rows below the halo, because
# the table read leaves only about 1.1 ns for wire and setup.
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    utl::error FLW 51 "no row at [ord::dbu_to_microns $y] um"
}

set site [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set core [[ord::get_db_block] getCoreArea]
set fixed 0
foreach inst [concat [macro_instances $fifo_macro] [macro_instances $table_macro]] {
    set outline [$inst getBBox]
    set first_row [expr {[$core yMin] + ([$outline yMin] - [ord::microns_to_dbu $macro_halo] - [$core yMin]) / $row_height * $row_height - $row_height}]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        }
    }
    set order 0
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match sg13g2_*df* [[$flop getMaster] getName]] ||
            [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            utl::error FLW 52 "[$inst getName]/[[$iterm getMTerm] getName] does not drive a capture register alone"
        }
        set width [[$flop getMaster] getWidth]
        set x [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site * $site}]
        set y [expr {$first_row - ($order % 2) * $row_height}]
        $flop setOrient [row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr order
        incr fixed
    }
}
utl::report "fixed $fixed SRAM capture registers"

# FIFO CHANNELS
# The channel under each FIFO is closed at the stack's outer side and at the
# FIFO below, so it can only be left at its inner end. Logic that the placer
# spreads into it pulls nets across the FIFOs, which no vertical layer can
# cross. The channel is therefore kept for the capture registers and two
# spare rows above a hard blockage, and its routing tracks stay free.
set halo [ord::microns_to_dbu $macro_halo]
set channels 0
set channel_boxes {}
foreach inst [macro_instances $fifo_macro] {
    set outline [$inst getBBox]
    set floor [$core yMin]
    foreach other [macro_instances $fifo_macro] {
        set box [$other getBBox]
        if {[$box xMin] == [$outline xMin] && [$box yMax] < [$outline yMin] && [$box yMax] + $halo > $floor} {
            set floor [expr {[$box yMax] + $halo}]
        }
    }
    set first_row [expr {[$core yMin] + ([$outline yMin] - $halo - [$core yMin]) / $row_height * $row_height - $row_height}]
    set ceiling [expr {$first_row - 3 * $row_height}]
    lappend channel_boxes [list [expr {[$outline xMin] - $halo}] $floor [expr {[$outline xMax] + $halo}] [expr {[$outline yMin] + $halo}]]
    if {$ceiling > $floor} {
        create_blockage -region [list \
            [ord::dbu_to_microns [expr {[$outline xMin] - $halo}]] [ord::dbu_to_microns $floor] \
            [ord::dbu_to_microns [expr {[$outline xMax] + $halo}]] [ord::dbu_to_microns $ceiling]]
        incr channels
    }
}
utl::report "blocked $channels FIFO channels below their capture rows"

# GLOBAL PLACEMENT
# The first pass places the loads that the fanout trees below are clustered
# by. It is routability-driven, because the second pass starts converged and
# its routability loop reverts to its first snapshot, so congestion is only
# relieved here.
global_placement -routability_driven -density $place_density

# FANOUT TREES
# Every signal net over the fanout limit gets a tree of buffers here, planned
# by location, before the timing-driven pass. The repair inside that pass and
# in the placement stage then finds these nets within the limit.
set tree_fanout 8                    ;# the kit's limit, as set_max_fanout
set tree_driver_slew 1.0             ;# ns, at the top of a small tree
set tree_count 0

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# Nodes are {x y terms}, where terms holds one load or a bundle that must
# stay together. They are cut across the longer side of their box, again and
# again, into the given number of groups, each by its share of the loads.
proc node_loads {nodes} {
    set loads 0
    foreach node $nodes {
        incr loads [llength [lindex $node 2]]
    }
    return $loads
}

proc cluster {nodes groups} {
    if {$groups <= 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $nodes]
    set left_groups [expr {$groups / 2}]
    set target [expr {round(double([node_loads $nodes]) * $left_groups / $groups)}]
    set split 0
    set loads 0
    foreach node $sorted {
        if {$loads >= $target} {
            break
        }
        incr loads [llength [lindex $node 2]]
        incr split
    }
    concat [cluster [lrange $sorted 0 $split-1] $left_groups] \
        [cluster [lrange $sorted $split end] [expr {$groups - $left_groups}]]
}

# Groups of at most the fanout limit of loads each, one more group at a time
# where a bundle tips a group over it.
proc fanout_groups {nodes} {
    set groups [expr {([node_loads $nodes] + $::tree_fanout - 1) / $::tree_fanout}]
    while 1 {
        set result [lsearch -all -inline -not -exact [cluster $nodes $groups] {}]
        set largest [tcl::mathfunc::max {*}[lmap group $result {node_loads $group}]]
        if {$largest <= $::tree_fanout} {
            return $result
        }
        incr groups
    }
}

# A FIFO channel can only be left at its inner end, so a tree net that joins
# loads in two channels, or in a channel and outside it, runs around the
# FIFOs through that exit. Loads are therefore grouped within their channel
# until at most two nodes are left there, and those join the others as one
# bundle, in one group. A buffer of their own would add a level that only
# joins two pins (release 1.1: 14 such buffers on the channel branches of the
# scan_en and reset trees).
set tree_bundle 2
proc channel_of {x y} {
    set index 0
    foreach box $::channel_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
        incr index
    }
    return ""
}

proc tree_groups {nodes} {
    set channels [dict create]
    set open {}
    foreach node $nodes {
        set channel [channel_of [lindex $node 0] [lindex $node 1]]
        if {$channel eq ""} {
            lappend open $node
        } else {
            dict lappend channels $channel $node
        }
    }
    set groups {}
    dict for {channel members} $channels {
        if {[node_loads $members] <= $::tree_bundle} {
            set x [median [lmap node $members {lindex $node 0}]]
            set y [median [lmap node $members {lindex $node 1}]]
            lappend open [list $x $y [concat {*}[lmap node $members {lindex $node 2}]]]
        } else {
            lappend groups {*}[fanout_groups $members]
        }
    }
    if {[llength $open]} {
        lappend groups {*}[fanout_groups $open]
    }
    return $groups
}

proc add_tree_buffer {x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::tree_buffers 0]]
    set cell [odb::dbInst_create $block $master tree_[incr ::tree_count]]
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm X] connect [odb::dbNet_create $block tree_[set ::tree_count]_net]
    return $cell
}

# A flop's own Q on its SCD stays on the driver, since the stitch moves it.
proc own_scan_input {iterm driver} {
    expr {[[$iterm getMTerm] getName] eq "SCD" && $driver ne "NULL" && [$iterm getInst] eq [$driver getInst]}
}

# The loads go behind buffers level by level, until the driver has room for
# the rest. Top buffers whose loads fit on the driver in their place are taken
# out again, fewest loads first. Returns the buffers and the number of levels.
proc build_tree {net} {
    set driver [$net getFirstOutput]
    set nodes {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[own_scan_input $iterm $driver]} {
            incr kept
            continue
        }
        lappend nodes [list {*}[centre_of [[$iterm getInst] getBBox]] $iterm]
    }
    # An output port stays on the root net. The netlist names a port's net
    # after the port, so a port moved onto a branch would leave the root net
    # under the port's name, and the written netlist would join the two (run
    # recover-4: a loop through ctrl_awready, which the equivalence check
    # found and the bench failed on in gate-level simulation).
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr kept
        }
    }

    set room [expr {$::tree_fanout - $kept}]
    set levels {}
    while {[llength $nodes] > $room} {
        set next {}
        set level {}
        foreach group [tree_groups $nodes] {
            set x [median [lmap node $group {lindex $node 0}]]
            set y [median [lmap node $group {lindex $node 1}]]
            set cell [add_tree_buffer $x $y]
            set branch [[$cell findITerm X] getNet]
            foreach term [concat {*}[lmap node $group {lindex $node 2}]] {
                $term disconnect
                $term connect $branch
            }
            lappend level [list $cell [node_loads $group]]
            lappend next [list $x $y [$cell findITerm A]]
        }
        lappend levels $level
        set nodes $next
    }
    foreach node $nodes {
        [lindex $node 2] connect $net
    }

    set loads [expr {[llength $nodes] + $kept}]
    set removed {}
    foreach entry [lsort -integer -index 1 [lindex $levels end]] {
        lassign $entry cell count
        if {$loads - 1 + $count > $::tree_fanout} {
            break
        }
        set branch [[$cell findITerm X] getNet]
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach bterm [$branch getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
        lappend removed $cell
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $branch
        set loads [expr {$loads - 1 + $count}]
    }
    set buffers {}
    foreach entry [concat {*}$levels] {
        if {[lindex $entry 0] ni $removed} {
            lappend buffers [lindex $entry 0]
        }
    }
    return [list $buffers [llength $levels]]
}

# NETS OVER THE LIMIT
# Clock nets are left to the tree builder. Tie cells are never shared by more
# than 8 loads (floorplan.tcl), which is checked here.
set block [ord::get_db_block]
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
set targets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads 0
    set clocked 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clocked 1
            }
        }
    }
    if {$loads <= $tree_fanout || $clocked} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
        utl::error FLW 53 "tie net [$net getName] has $loads loads"
    }
    lappend targets $net
}

# TREES
set tree_cells {}
foreach net $targets {
    lassign [build_tree $net] buffers levels
    lappend tree_cells {*}$buffers
    set tree_levels($net) $levels
}
utl::report "fanout trees: [llength $targets] nets, [llength $tree_cells] buffers"

# SIZES
# The case analysis on scan_en and test_mode is lifted, so that their trees
# are timed and sized as well.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
size_tree_buffers $tree_cells

# A driver that cannot reach the top of its tree within the goal gets a buffer
# beside it, if the tree has two levels or more and so spans a unit or the die.
# The logic drivers of smaller trees are left to the repair, which can size
# them, up to the higher driver slew.
set drivers 0
foreach net $targets {
    set slew [load_slew $net]
    if {$slew <= $tree_max_slew || ($tree_levels($net) < 2 && $slew <= $tree_driver_slew)} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set origin [centre_of [[lindex [$net getBTerms] 0] getBBox]]
    } else {
        set origin [centre_of [[$driver getInst] getBBox]]
    }
    set cell [add_tree_buffer {*}$origin]
    set branch [[$cell findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![own_scan_input $iterm $driver]} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
    [$cell findITerm A] connect $net
    lappend tree_cells $cell
    incr drivers
}
estimate_parasitics -placement
size_tree_buffers $tree_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

set sizes [dict create]
foreach cell $tree_cells {
    dict incr sizes [[$cell getMaster] getName]
}
utl::report "fanout trees: $drivers drivers buffered, [llength $tree_cells] buffers in all ($sizes)"

# TIMING-DRIVEN PLACEMENT
# The second pass starts from the first. The incremental mode would skip it,
# since it only places cells that have no location yet. Its repair takes out
# and rebuilds the buffers behind every driver whose net it may touch, so the
# trees' nets are marked untouchable for the pass and released after it.
set tree_nets [lmap net $targets {$net getName}]
foreach cell $tree_cells {
    lappend tree_nets [[[$cell findITerm X] getNet] getName]
}
foreach name $tree_nets {
    [$block findNet $name] setDoNotTouch true
}
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
foreach name $tree_nets {
    [$block findNet $name] setDoNotTouch false
}

# The second pass spreads some clusters, so the trees are sized again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
size_tree_buffers $tree_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SPARE CELLS
# Clusters of spare cells for later metal-only fixes (flow/spares.tcl), fixed
# where the logic lies after the second pass, and legalized around by the
# placement stage. The clusters in the logic area stand where every standard
# cell outside the FIFO channels, and every pin, whose port buffer the stitch
# stage adds beside it, has one within $spare_radius um of the cluster's
# centre (flow/spares.py). Placed on the first pass, they were up to 200 um
# from logic at placement and 370 um from the port buffers at the die's
# corners. Each FIFO channel, which opens only at the stack's inner end, gets
# a small cluster of its own in its spare rows, at the channel's middle.
source flow/spares.tcl
set spare_cells {}
lassign [spare_rows $spare_cluster $spare_cluster_rows] rows_unused cluster_width
set grow_x [expr {$cluster_width / 2 + [ord::microns_to_dbu 5.0]}]
set grow_y [expr {$spare_cluster_rows * $row_height / 2 + $row_height}]
set request [file join $out spare_request.txt]
set channel_file [open $request w]
puts $channel_file [format "core %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
puts $channel_file "radius $spare_radius"
puts $channel_file "bin $spare_bin"
set keepouts [concat [spare_obstacles] $channel_boxes]
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    puts $channel_file [format "keepout %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [expr {$x0 - $grow_x}]] \
        [ord::dbu_to_microns [expr {$y0 - $grow_y}]] [ord::dbu_to_microns [expr {$x1 + $grow_x}]] \
        [ord::dbu_to_microns [expr {$y1 + $grow_y}]]]
}
# Cells left over an SRAM or a blockage are not served, since legalization
# moves them out.
set served 0
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    if {[channel_of $x $y] ne ""} {
        continue
    }
    set inside 0
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
        }
    }
    if {$inside} {
        incr over
        continue
    }
    puts $channel_file [format "cell %.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr served
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [centre_of [$bterm getBBox]] x y
    puts $channel_file [format "cell %.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr served
}
close $channel_file
set centres [exec python3 flow/spares.py < $request]
set label 0
foreach line [split $centres \n] {
    lassign $line word x y
    if {$word ne "centre"} {
        utl::error FLW 73 "flow/spares.py wrote '$line'"
    }
    lappend spare_cells {*}[spare_cluster [format m%02d $label] $spare_cluster $spare_cluster_rows $x $y $spare_reach]
    incr label
}
set main_clusters $label
set label 0
foreach inst [macro_instances $fifo_macro] {
    set outline [$inst getBBox]
    set first_row [expr {[$core yMin] + ([$outline yMin] - $halo - [$core yMin]) / $row_height * $row_height - $row_height}]
    set spare_row [expr {$first_row - 3 * $row_height}]
    set x [ord::dbu_to_microns [expr {([$outline xMin] + [$outline xMax]) / 2}]]
    regexp {u_fifo\\?\[(\d+)} [$inst getName] -> index
    lappend spare_cells {*}[spare_cluster f$index $spare_channel_cluster 2 $x 0 $spare_reach $spare_row]
    incr label
}
set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
utl::report "spare cells: $over cells over SRAMs and blockages not served"
utl::report [format "spare cells: %d clusters in the logic area for %d cells and pins, %d in FIFO channels, %d cells, %.0f um2, %.2f points of utilization" \
    $main_clusters $served $label [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $core_area}]]

write_db $out/gpl.odb
