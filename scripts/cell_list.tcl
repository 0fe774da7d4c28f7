set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh scripts/cell_list.tcl OUTPUT_FOLDER"
    exit 2
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# READ LIBERTY
# Each cell is classed by its own groups, so a latch is found by its latch
# group and a clock gate by its clock_gating_integrated_cell attribute.
proc read_cells {path} {
    set cells [dict create]
    set name ""
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            dict set cells $name {}
        } elseif {$name ne "" && [regexp {^\s*latch\s*\(} $line]} {
            dict lappend cells $name latch
        } elseif {$name ne "" && [regexp {clock_gating_integrated_cell} $line]} {
            dict lappend cells $name clock_gate
        }
    }
    close $channel
    return $cells
}

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
foreach corner $corners {
    set library($corner) [read_cells $kit/lib/sg13g2_stdcell_$corner.lib]
}

# SAME CELLS AT EVERY CORNER
set names [lsort [dict keys $library(typ_1p20V_25C)]]
set failed 0
foreach corner $corners {
    set other [lsort [dict keys $library($corner)]]
    if {$other ne $names} {
        puts stderr "cell_list: $corner has a different set of cells from typ_1p20V_25C"
        set failed 1
    }
}

# LAYOUT VIEW FOR EVERY CELL
set lef_cells {}
set channel [open $kit/lef/sg13g2_stdcell.lef r]
while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        lappend lef_cells $macro
    }
}
close $channel
foreach name $names {
    if {$name ni $lef_cells} {
        puts stderr "cell_list: $name has no LEF macro"
        set failed 1
    }
}
if {$failed} {
    exit 1
}

# REMOVAL RULES
# The bus keeper (sighold) goes with the tristate drivers, since it only
# serves a net that a tristate driver releases.
proc removal_reason {name classes} {
    set base [regsub {^sg13g2_} $name {}]
    if {[regexp {^(and|nand|or|nor)4} $base]} {
        return "four-input gate"
    }
    if {[regexp {^mux4} $base]} {
        return "four-input mux"
    }
    if {[regexp {^(ebufn|einvn)} $base]} {
        return "tristate driver"
    }
    if {$base eq "sighold"} {
        return "bus keeper for tristate nets"
    }
    if {"latch" in $classes && "clock_gate" ni $classes} {
        return "latch"
    }
    if {$base in {inv_16 buf_16}} {
        return "16x drive"
    }
    return ""
}

set approved {}
set removed {}
foreach name $names {
    set reason [removal_reason $name [dict get $library(typ_1p20V_25C) $name]]
    if {$reason eq ""} {
        lappend approved $name
    } else {
        lappend removed [list $name $reason]
    }
}

# WRITE LISTS
# Physical cells (fill, decap, antenna diode, tie) stay on the approved list,
# because the fill, antenna and tie steps may only place approved cells.
file mkdir $out_dir
set channel [open $out_dir/approved.txt w]
puts $channel [join $approved \n]
close $channel
set channel [open $out_dir/dont_use.txt w]
foreach entry $removed {
    puts $channel [lindex $entry 0]
}
close $channel

puts "cell_list: [llength $names] cells in the kit, [llength $approved] approved, [llength $removed] removed"
foreach entry $removed {
    puts [format "  %-22s %s" {*}$entry]
}
