source flow/settings.tcl
source flow/common.tcl
source flow/parasitics.tcl

# LAST FIXES, METAL ONLY
# Every driver over 90% of its capacitance limit at a corner, the share that
# make check-final-layout holds, gets an unused spare buffer between it and
# its loads: one of its own FIFO channel's cluster when the driver stands in
# a channel, else the nearest one of the clusters in the logic area. The
# spares stand where global placement put them, so no cell moves, and only
# the driver's net, the spare's new net and the spare's tie net are routed
# again. A resize in the ECO rounds would be legalized away from a full row
# and taken back there (flow/eco.tcl), so such a driver can be left over.
set out $build/fix
file mkdir $out

set ::clock_tree_built 1
load_checkpoint $::env(SOURCE_DB)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
# Fill goes back after the antenna repair, which may place diodes.
remove_fillers
read_corner_spefs $::env(EXTRACTION)
read_capacitance_limits
set report [open $out/fix.rpt w]

set load_share 0.9
set spare_masters {sg13g2_buf_4 sg13g2_buf_2}

# Drivers over the share, worst first.
set over {}
foreach pin [get_pins -filter "direction == output" */*] {
    set use [capacitance_use $pin]
    if {$use ne "" && [lindex $use 0] > $load_share} {
        lappend over [list $pin {*}$use]
    }
}
set over [lsort -real -decreasing -index 1 $over]
puts $report "drivers over [expr {round(100 * $load_share)}]% of their capacitance limit: [llength $over]"

# FIFO channels as in flow/gpl.tcl: below each FIFO, down to the FIFO under
# it or the core's bottom, over the FIFO's width and halos.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set channels {}
foreach inst [macro_instances $fifo_macro] {
    regexp {u_fifo\\?\[(\d+)} [$inst getName] -> index
    set outline [$inst getBBox]
    set floor [$core yMin]
    foreach other [macro_instances $fifo_macro] {
        set box [$other getBBox]
        if {[$box xMin] == [$outline xMin] && [$box yMax] < [$outline yMin] && [$box yMax] + $halo > $floor} {
            set floor [expr {[$box yMax] + $halo}]
        }
    }
    lappend channels [list $index [expr {[$outline xMin] - $halo}] $floor [expr {[$outline xMax] + $halo}] [$outline yMin]]
}
proc channel_at {x y} {
    foreach channel $::channels {
        lassign $channel index x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An unused spare has its input on a tie cell's net.
proc spare_free {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
    }
    set driver [[$input getNet] getFirstOutput]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $::tie_low 0]}
}

proc pick_spare {x y} {
    set channel [channel_at $x $y]
    set prefix [expr {$channel eq "" ? "${::spare_prefix}m" : "${::spare_prefix}f${channel}_"}]
    foreach master $::spare_masters {
        set best ""
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master || ![string match ${prefix}* [$inst getName]] || ![spare_free $inst]} {
                continue
            }
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
        if {$best ne ""} {
            return [lindex $best 1]
        }
    }
    return ""
}

global_route -start_incremental

set fixed 0
set left 0
set touched {}
foreach entry $over {
    lassign $entry pin ratio corner load limit
    set name [get_full_name $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
        puts $report [format "%s %.1f%% at %s: its net holds a port, left" $name [expr {100 * $ratio}] $corner]
        incr left
        continue
    }
    lassign [centre $inst] x y
    set spare [pick_spare $x $y]
    if {$spare eq ""} {
        puts $report [format "%s %.1f%% at %s: no free spare buffer, left" $name [expr {100 * $ratio}] $corner]
        incr left
        continue
    }
    $spare setDoNotTouch false
    set input [$spare findITerm A]
    set tie_net [$input getNet]
    $tie_net setDoNotTouch false
    set branch [odb::dbNet_create $block fix_net_$fixed]
    set loads {}
    foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
            lappend loads $load
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $branch
    }
    $input disconnect
    $input connect $net
    [$spare findITerm X] connect $branch
    lassign [centre $spare] sx sy
    puts $report [format "%s %.1f%% of %.1f fF at %s, %d loads behind %s (%s) at %.1f %.1f um, %.0f um away" \
        $name [expr {100 * $ratio}] [expr {$limit * 1e15}] $corner [llength $loads] [$spare getName] \
        [[$spare getMaster] getName] [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] \
        [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]]]
    lappend touched $net $tie_net
    incr fixed
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "drivers given a spare buffer $fixed, left $left"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
}
check_antennas -report_file $out/antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 96 "the last fixes left unrouted nets"
}
close $report
puts [exec cat $out/fix.rpt]
if {$left} {
    utl::error FLW 97 "$left drivers over the capacitance share were left"
}

write_db $out/fix.odb
