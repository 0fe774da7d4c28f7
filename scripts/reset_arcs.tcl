# Paths that a reset's assertion starts through the registers' clear arcs, by crossing, at one corner, and the
# structure that the false paths of the operating-mode SDC rest on: every register whose clear is not tied high
# is cleared from its own clock domain's reset_sync, through buffers and inverters only. One corner a session.
#   CORNER=slow DATABASE=build/coyote_rdo/final/final.odb SPEF=build/coyote_rdo/final/max.spef \
#   REPORT=build/coyote_rdo/final/reset_arcs_slow.rpt openroad -exit -no_init scripts/reset_arcs.tcl
# It fails on a missing file, a register cleared from elsewhere, a crossing without a path, or a negative slack.
source flow/settings.tcl

proc fail {message} {
    puts "FAIL reset arcs: $message"
    exit 1
}

foreach name {CORNER DATABASE SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
foreach path [list $::env(DATABASE) $::env(SPEF)] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    fail "CORNER is $corner, not slow or fast"
}

define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach macro [list $fifo_macro $table_macro] {
    read_liberty -corner $corner $macro_lib($macro,$corner)
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/coyote_rdo_func.sdc
# A load set by the SDC is timed wrongly until the parasitics are read again.
read_spef $::env(SPEF)
if {![info exists clears(core)] || ![info exists clears(ctrl)]} {
    fail "the SDC did not give the cleared registers of each domain"
}

# CLEAR SOURCES
# From each clear pin back through buffers and inverters to the first other driver.
proc clear_source {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "open"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set source [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set iterm [$source findITerm A]
    }
    return "a chain of 64 buffers"
}

set wrong {}
foreach domain {core ctrl} {
    foreach pin $clears($domain) {
        set source [clear_source $pin]
        if {![string match u_${domain}_reset/* $source]} {
            lappend wrong "[get_full_name $pin] (clk_$domain) from $source"
        }
    }
}
if {[llength $wrong]} {
    fail "[llength $wrong] clears not driven by their own domain's reset_sync, first [lrange $wrong 0 4]"
}

# CROSSINGS
set core_chains [get_cells u_core_reset/chain_*]
set ctrl_chains [get_cells u_ctrl_reset/chain_*]
set fifo_pins [get_pins -filter "direction == input" -of_objects [get_cells -hierarchical -filter "ref_name == $fifo_macro" *]]
set table_pins [get_pins -filter "direction == input" -of_objects [get_cells -hierarchical -filter "ref_name == $table_macro" *]]
set core_captures [dict create]
foreach pin $captures(core) {
    dict set core_captures [get_full_name $pin] 1
}
set ctrl_captures [dict create]
foreach pin $captures(ctrl) {
    dict set ctrl_captures [get_full_name $pin] 1
}
# Data inputs of the flip-flops alone: the timer also counts the clear, the scan inputs, which operation
# leaves unused, and the SRAMs' pins, which have crossings of their own.
proc register_data_pins {clock} {
    return [get_pins -filter "lib_pin_name == D" [all_registers -clock $clock -data_pins]]
}
set core_unheld [lmap pin [register_data_pins clk_core] {
    if {[dict exists $core_captures [get_full_name $pin]]} continue
    set pin
}]
set ctrl_unheld [lmap pin [register_data_pins clk_ctrl] {
    if {[dict exists $ctrl_captures [get_full_name $pin]]} continue
    set pin
}]
set outputs [get_ports -filter "direction == output" *]

# name, launching chains, clears, endpoints, whether a path must exist
set crossings [list \
    [list "core reset into clk_ctrl registers" $core_chains $clears(core) [register_data_pins clk_ctrl] 1] \
    [list "control reset into clk_core registers" $ctrl_chains $clears(ctrl) [register_data_pins clk_core] 1] \
    [list "core reset into the table macros" $core_chains $clears(core) $table_pins 1] \
    [list "core reset into the FIFO macros" $core_chains $clears(core) $fifo_pins 1] \
    [list "core reset into output ports" $core_chains $clears(core) $outputs 1] \
    [list "control reset into output ports" $ctrl_chains $clears(ctrl) $outputs 1] \
    [list "core reset into clk_core registers without a reset" $core_chains $clears(core) $core_unheld 0] \
    [list "control reset into clk_ctrl registers without a reset" $ctrl_chains $clears(ctrl) $ctrl_unheld 0]]

set rows {}
set texts {}
set negative {}
foreach crossing $crossings {
    lassign $crossing name chains clear_pins endpoints required
    set row [list $name]
    foreach check {max min} {
        if {![llength $endpoints]} {
            set paths {}
        } else {
            set paths [find_timing_paths -path_delay $check -from $chains -through $clear_pins -to $endpoints \
                -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $paths]} {
            if {$required} {
                fail "no $check path for $name at the $corner corner"
            }
            lappend row none
            continue
        }
        set path [lindex $paths 0]
        set slack [format %.3f [expr {[$path slack] * 1e9}]]
        lappend row "$slack at [get_full_name [$path pin]]"
        if {$slack < 0} {
            lappend negative "$name ($check) $slack ns"
        }
        sta::redirect_string_begin
        report_checks -path_delay $check -from $chains -through $clear_pins -to [$path pin] -digits 3
        lappend texts "$name, $check\n[sta::redirect_string_end]"
    }
    lappend rows $row
}

# REPORT
set channel [open $::env(REPORT) w]
puts $channel "Reset assertion through the clear arcs, $corner corner, worst setup (max) and hold (min) slack in ns"
puts $channel "[llength $clears(core)] clk_core and [llength $clears(ctrl)] clk_ctrl registers cleared by their own domain's reset_sync"
puts $channel ""
foreach row $rows {
    lassign $row name setup hold
    puts $channel "$name"
    puts $channel "  setup $setup"
    puts $channel "  hold  $hold"
}
puts $channel ""
puts $channel [join $texts \n]
close $channel

foreach row $rows {
    lassign $row name setup hold
    puts [format "  %-54s setup %-10s hold %s" $name [lindex $setup 0] [lindex $hold 0]]
}
if {[llength $negative]} {
    fail "negative slack at the $corner corner: [join $negative {, }]"
}
puts "PASS reset arcs: $corner corner, [llength $rows] crossings, clears of [expr {[llength $clears(core)] + [llength $clears(ctrl)]}] registers from their own domain"
