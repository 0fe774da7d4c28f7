proc fail {message} {
    puts stderr "unit_bands: FAIL $message"
    exit 1
}

foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (DATABASE=final.odb REPORT=bands.rpt openroad -exit -no_init scripts/unit_bands.tcl)"
    }
}
if {![file readable $::env(DATABASE)]} {
    fail "cannot read $::env(DATABASE)"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(DATABASE) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# CELLS BY UNIT
# A cell belongs to the unit of the first name in its hierarchical
# instance name. Cells that synthesis left at the top, and the cells that
# the flow added (tree, repair, ties, fill, spares), are left out.
set units {u_rx u_grp u_dtab u_fifo u_xbar u_ctrl u_timebase u_core_reset u_ctrl_reset}
foreach unit $units {
    set cells($unit) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
        continue
    }
    if {![regexp {^\\?(u_[a-z_]+)} [$inst getName] -> unit] || ![info exists cells($unit)]} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend cells($unit) [list [expr {double($x + [$master getWidth] / 2) / $dbu}] \
        [expr {double($y + [$master getHeight] / 2) / $dbu}] $area]
}

# BANDS
# A unit's band holds the middle part of its cell area, from the given share
# to one minus it, in y and in x separately.
proc span {entries axis share} {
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
        if {$low eq "" && $sum >= $share * $total} {
            set low [lindex $entry $axis]
        }
        if {$high eq "" && $sum >= (1.0 - $share) * $total} {
            set high [lindex $entry $axis]
        }
    }
    return [list $low $high $total]
}

set channel [open $::env(REPORT) w]
puts $channel [format "%-13s %7s %10s %6s %9s %9s %8s %9s %9s" unit cells area_um2 middle top_um bottom_um height x_from x_to]
foreach unit $units {
    if {[llength $cells($unit)] == 0} {
        fail "no placed cell of $unit"
    }
    foreach share {0.25 0.05} {
        lassign [span $cells($unit) 1 $share] y_low y_high area
        lassign [span $cells($unit) 0 $share] x_low x_high
        puts $channel [format "%-13s %7d %10.0f %5.0f%% %9.1f %9.1f %8.1f %9.1f %9.1f" $unit [llength $cells($unit)] $area \
            [expr {100 * (1.0 - 2 * $share)}] [expr {$die_top - $y_high}] [expr {$die_top - $y_low}] [expr {$y_high - $y_low}] $x_low $x_high]
    }
}
puts $channel "top_um and bottom_um are the band's edges below the top of the die, from the middle 50% or 90% of the unit's cell area"
close $channel
puts [exec cat $::env(REPORT)]
