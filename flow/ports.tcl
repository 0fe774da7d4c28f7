source flow/settings.tcl
source flow/common.tcl
source flow/parasitics.tcl

# PORT PATHS
# The chip times the block from its pins, so whatever delay the path between
# a port and its register carries is taken from the chip's share of the
# period (the port table of the views). The repairs leave those paths as they
# come: on hold-1's final layout every time_gray output passed a hold delay
# cell of 0.68 ns (slow) that its hold slack no longer needed, each drain
# input a sg13g2_buf_1 driving about 200 fF to its receiver (1.0 ns, slew
# 1.36 ns), and the worst control output a chain of size-1 gates at fanout 5
# to 8. This stage, after the last ECO round and on its extraction, takes
# each functional port's worst setup path at the slow corner and
# - gives each hold delay cell on it the fastest master that keeps the hold
#   slack through it at the ECO rounds' margin at every corner, and
# - steps each other cell on it, the register at its end included, up in
#   size while the port's slack gains.
# No cell is added, and no change may leave a pin's hold slack under the
# ECO margin (or lower than it was), the design's setup WNS lower, or a slew
# or capacitance limit broken. Only nets whose pins changed are rerouted.
set out $build/ports
set extraction $::env(EXTRACTION)
file mkdir $out

# at_mean_arrival picks each port budget's reference register from the
# timing as it stands when the SDC is read. Read before the parasitics, as in
# the ECO rounds, it picked registers other than the final timing's: the
# time_gray outputs read 0.06 ns less hold slack than on the final layout,
# and a faster delay cell was refused (trial ports-1). The extracted
# parasitics are therefore read first, as for the hand-off SDC, and once more
# after the SDC, whose port loads they must follow.
set ::clock_tree_built 1
read_kit
read_db $::env(SOURCE_DB)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
remove_fillers
read_corner_spefs $extraction
read_constraints $::env(SDC)
apply_cell_list
read_corner_spefs $extraction

set eco_hold_margin [expr {2 * $hold_margin}]
# A size step must gain at least this much, or it only adds area.
set least_gain 0.010
# Fastest first, at the slow corner.
set hold_masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set port_patterns {drain* time_gray* link_data* ctrl_*}

set report [open $out/ports.rpt w]
proc report_state {channel label} {
    puts $channel "$label"
    foreach corner $::corner_names {
        puts $channel [format "  setup WNS %-5s %8.3f ns, hold WNS %8.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    puts $channel [format "  slew, capacitance violations %d %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
report_state $report "last ECO round, extracted"

# Pins, masters and places of every net, to find the nets whose wires a
# change invalidates (as in the ECO rounds).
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
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
    }
}
global_route -start_incremental

# The approved masters of a cell's family, by drive, from the kit's naming
# (sg13g2_nand2_1, sg13g2_nand2_2, ...).
set channel [open $build/cells/dont_use.txt r]
set removed [split [string trim [read $channel]] \n]
close $channel
set approved [dict create]
foreach cell [get_lib_cells -quiet */sg13g2_*] {
    set name [get_name $cell]
    if {$name ni $removed} {
        dict set approved $name 1
    }
}
proc larger_masters {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set larger {}
    foreach candidate [lsort -dictionary [dict keys $::approved ${family}_*]] {
        if {[regexp "^${family}_(\[0-9\]+)$" $candidate -> other] && $other > $size} {
            lappend larger $candidate
        }
    }
    return $larger
}

# Worst hold slack at the pins of a cell, and of the cells that it drives.
proc hold_around {inst} {
    set least 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

proc port_slack {port} {
    return [get_property $port slack_max]
}

proc limits_broken {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Cells of a port's worst setup path, macros left out. The register at its
# other end counts, since its drive is part of the path: on trial ports-2 the
# worst control output, ctrl_awready, started at a sg13g2_sdfrbpq_1 at
# fanout 7, and the interface stayed 3 ps under release 1.0's time at the
# fast corner.
proc path_cells {port} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                continue
            }
            if {$name ni $cells} {
                lappend cells $name
            }
        }
    }
    return $cells
}

# A change stands if the port gains, and nothing else breaks.
proc try_master {inst master port} {
    set old [get_name [get_lib_cells -of_objects $inst]]
    set slack_before [port_slack $port]
    set hold_before [hold_around $inst]
    set wns_before [sta::worst_slack -max]
    set limits_before [limits_broken]
    replace_cell $inst $master
    set gain [expr {[port_slack $port] - $slack_before}]
    set hold_after [hold_around $inst]
    if {$gain >= $::least_gain
        && $hold_after >= min($::eco_hold_margin, $hold_before)
        && [sta::worst_slack -max] >= min($wns_before, $::setup_margin)
        && [limits_broken] <= $limits_before} {
        return $gain
    }
    replace_cell $inst $old
    return {}
}

set ports {}
foreach pattern $port_patterns {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] in {input output}} {
            lappend ports $port
        }
    }
}
set resized 0
set delay_cells 0
foreach port $ports {
    set port_name [get_full_name $port]
    # Unread inputs (address bits 1:0, the write strobes, some data bits) have no path.
    if {[llength [path_cells $port]] == 0} {
        continue
    }
    set start [port_slack $port]
    # Each pass takes the port's worst path as it then stands.
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        foreach name [path_cells $port] {
            set inst [get_cells $name]
            set master [get_name [get_lib_cells -of_objects $inst]]
            if {[regexp {^hold[0-9]+$} $name] && $master in $hold_masters} {
                # The fastest delay master that keeps the hold margin.
                foreach candidate [lrange $hold_masters 0 [expr {[lsearch $hold_masters $master] - 1}]] {
                    set gain [try_master $inst $candidate $port]
                    if {$gain ne ""} {
                        puts $report [format "%-16s %-22s %s -> %s, %+.3f ns" $port_name $name $master $candidate $gain]
                        incr delay_cells
                        incr changed
                        break
                    }
                }
                continue
            }
            foreach candidate [larger_masters $master] {
                set gain [try_master $inst $candidate $port]
                if {$gain eq ""} {
                    break
                }
                puts $report [format "%-16s %-22s %s -> %s, %+.3f ns" $port_name $name $master $candidate $gain]
                set master $candidate
                incr resized
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    puts $report [format "%-16s slack %.3f -> %.3f ns" $port_name $start [port_slack $port]]
}
puts $report "hold delay cells made faster $delay_cells, gates made larger $resized"
report_state $report "after the port paths, changed nets estimated"

# PLACEMENT
# Only resized cells move, as in the ECO rounds.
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
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTING
set changed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts $report "nets rerouted $changed"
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
    utl::error FLW 94 "the port stage left unrouted nets"
}
close $report
puts [exec cat $out/ports.rpt]

write_db $out/ports.odb
