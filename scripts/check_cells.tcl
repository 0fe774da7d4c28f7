set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set top coyote_rdo

proc fail {message} {
    puts stderr "check_cells: FAIL $message"
    exit 1
}

foreach name {APPROVED DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (APPROVED=LIST DESIGN=NETLIST.v|DATABASE.odb openroad -exit -no_init scripts/check_cells.tcl)"
    }
}
set approved_path $::env(APPROVED)
set design_path $::env(DESIGN)

# SPARE PREFIX
set flow [interp create]
if {[catch {$flow eval {source flow/settings.tcl; set spare_prefix}} spare_prefix]} {
    fail "flow/settings.tcl gives no spare_prefix: $spare_prefix"
}

# APPROVED LIST
if {![file readable $approved_path]} {
    fail "cannot read the approved list $approved_path"
}
set approved [dict create]
set channel [open $approved_path r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {![regexp {^sg13g2_[a-z0-9_]+$} $name]} {
        fail "$approved_path line $line_number is not a cell name: $line"
    }
    dict set approved $name 1
}
close $channel
if {[dict size $approved] == 0} {
    fail "$approved_path lists no cells"
}

# The list is built elsewhere, so hold it to the removal rules too, to avoid passing a design on a wrong list.
set banned {}
foreach name [dict keys $approved] {
    if {[regexp {^sg13g2_((and|nand|or|nor)4|mux4|ebufn|einvn|dl[hl]|inv_16$|buf_16$)} $name]} {
        lappend banned $name
    }
}
if {[llength $banned]} {
    fail "the approved list holds removed cells: [join [lsort $banned] {, }]"
}

foreach macro $macros {
    dict set approved $macro 1
}

# DESIGN
if {![file readable $design_path]} {
    fail "cannot read $design_path"
}
if {[file extension $design_path] eq ".odb"} {
    if {[catch {read_db $design_path} message]} {
        fail "read_db: $message"
    }
} else {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    suppress_message ORD 2011
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    if {[catch {read_verilog $design_path} message]} {
        fail "read_verilog: $message"
    }
    if {[catch {link_design $top} message]} {
        fail "link_design: $message"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$design_path holds no design"
}

# INSTANCES
# Spare cells are held to the list like the rest and listed as a class of their own.
set counts [dict create]
set spares [dict create]
set outside {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $spare_prefix* [$inst getName]]} {
        dict incr spares $master
    } else {
        dict incr counts $master
    }
    if {![dict exists $approved $master]} {
        lappend outside [list [$inst getName] $master]
    }
}
set total [llength [$block getInsts]]
if {$total == 0} {
    fail "$design_path has no instances"
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $spares]]

proc list_counts {counts} {
    foreach master [lsort [dict keys $counts]] {
        set mark [expr {[dict exists $::approved $master] ? "" : "  not approved"}]
        puts [format "  %-34s %7d%s" $master [dict get $counts $master] $mark]
    }
}
puts "check_cells: $design_path, $total instances of [llength [lsort -unique [concat [dict keys $counts] [dict keys $spares]]]] cells, against [dict size $approved] approved names"
list_counts $counts
puts "check_cells: spares ($spare_prefix*), $spare_total instances of [dict size $spares] cells"
list_counts $spares

if {[llength $outside]} {
    foreach entry [lsort -index 1 $outside] {
        puts stderr [format "check_cells: %-60s %s" {*}$entry]
    }
    fail "[llength $outside] instances use cells outside the approved list"
}
puts "check_cells: PASS"
