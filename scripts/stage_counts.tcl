proc fail {message} {
    puts stderr "stage_counts: FAIL $message"
    exit 1
}

foreach name {BUILD REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (BUILD=build/coyote_rdo REPORT=stage_counts.rpt openroad -exit -no_init scripts/stage_counts.tcl)"
    }
}

# SPARE PREFIX
set flow [interp create]
if {[catch {$flow eval {source flow/settings.tcl; set spare_prefix}} spare_prefix]} {
    fail "flow/settings.tcl gives no spare_prefix: $spare_prefix"
}

# CHECKPOINTS
# Every stage of the flow in order. Each must be there, so that no step of
# the growth is left out.
set stages {
    floorplan floorplan/floorplan.odb
    scan      scan/scan.odb
    gpl       gpl/gpl.odb
    place     place/place.odb
    stitch    stitch/stitch.odb
    cts       cts/cts.odb
    grt       grt/grt.odb
    route     route/route.odb
    eco       eco/eco.odb
    eco2      eco2/eco.odb
    eco3      eco3/eco.odb
    eco4      eco4/eco.odb
    ports     ports/ports.odb
    final     final/final.odb
}

# Standard cells only: macros, fill and the flow's tap and end cells are
# not counted, as sign-off counts its placed cells. Spare cells are a class
# of their own, so the function's cells and the spares add up to sign-off's
# count.
proc count_block {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "read_db $path: $message"
    }
    set block [[$database getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    foreach class {function spare} {
        set cells($class) 0
        set area($class) 0.0
        set flops($class) 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
            || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
            continue
        }
        set class [expr {[string match $::spare_prefix* [$inst getName]] ? "spare" : "function"}]
        incr cells($class)
        set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^sg13g2_s?df} [$master getName]]} {
            incr flops($class)
        }
    }
    odb::dbDatabase_destroy $database
    return [list $cells(function) $area(function) $flops(function) $cells(spare) $area(spare) $flops(spare)]
}

set lines [list [format "%-10s %8s %8s %12s %8s %8s %10s %12s" stage cells added area_um2 flops spares spare_um2 spare_flops]]
set previous ""
foreach {stage path} $stages {
    lassign [count_block $::env(BUILD)/$path] cells area flops spares spare_area spare_flops
    set added [expr {$previous eq "" ? "" : $cells - $previous}]
    lappend lines [format "%-10s %8d %8s %12.0f %8d %8d %10.0f %12d" $stage $cells $added $area $flops $spares $spare_area $spare_flops]
    set previous $cells
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [exec cat $::env(REPORT)]
