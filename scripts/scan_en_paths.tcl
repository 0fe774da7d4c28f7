# Worst paths from the scan enable port in the shift mode, for runs/worst_paths.rst.
# The shift SDC holds test_mode by case analysis and leaves scan_en free, so its
# tree to every scan flop and clock gate is timed against the port budget. One
# corner is loaded a session, as at sign-off: setup at the slow corner, hold at
# the fast one.
#   CORNER=slow NETLIST=build/coyote_rdo/final/final.v SPEF=build/coyote_rdo/final/max.spef \
#   REPORT=build/coyote_rdo/final/scan_en_slow.rpt sta -no_init -no_splash -exit scripts/scan_en_paths.tcl
# It fails when a file is missing or no path from scan_en is found.
source flow/settings.tcl

set corner $::env(CORNER)
set check [dict get {slow max fast min} $corner]
foreach name {NETLIST SPEF REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL scan_en paths: $name is not given"
        exit 1
    }
}
foreach path [list $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $path]} {
        puts "FAIL scan_en paths: $path is missing"
        exit 1
    }
}

define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach macro [list $fifo_macro $table_macro] {
    read_liberty -corner $corner $macro_lib($macro,$corner)
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/coyote_rdo_shift.sdc
# A load set by the SDC is timed wrongly until the parasitics are read again.
read_spef $::env(SPEF)

# Capacitance in fF, as in the sign-off reports.
set_cmd_units -capacitance fF
sta::redirect_string_begin
report_checks -from [get_ports scan_en] -path_delay $check -group_path_count 1 \
    -fields {fanout cap slew} -digits 4
set text [sta::redirect_string_end]
if {![regexp {Startpoint: scan_en} $text] || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
    puts "FAIL scan_en paths: no $check path from scan_en at the $corner corner"
    exit 1
}
set channel [open $::env(REPORT) w]
puts $channel $text
close $channel
# One path for each clock group; the least slack of them.
set slacks [lmap {match value} [regexp -all -inline {(-?\d+\.\d+)\s+slack} $text] {set value}]
puts "PASS scan_en paths: $check at the $corner corner, [llength $slacks] paths, least slack [tcl::mathfunc::min {*}$slacks] ns"
