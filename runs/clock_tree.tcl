# The clock tree of one checkpoint by kind of cell, with the figures that
# judge it: hold buffers, clock arrivals, clock pin slew and clock power.
#
#   BUILD=build/coyote_rdo SDC=constraints/coyote_rdo_func.sdc \
#   DATABASE=build/coyote_rdo/cts/cts.odb REPORT=clock_tree.rpt \
#   openroad -exit -no_init -threads 4 runs/clock_tree.tcl
#
# An analysis run by hand. Wires are estimated from placement, so slew and
# power are estimates for comparing trees, not sign-off figures.

proc fail {message} {
    puts stderr "clock_tree: FAIL $message"
    exit 1
}

foreach name {BUILD SDC DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(DATABASE)]} {
    fail "cannot read $::env(DATABASE)"
}

source flow/settings.tcl
set corner_names {slow fast typ}
set cell_lib(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $fifo_macro $table_macro] {
    set macro_lib($macro,typ) $kit_ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
set thread_count [ord::thread_count]
source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $::env(DATABASE)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
sta::worst_slack -max
set block [ord::get_db_block]

set lines {}
proc line {args} {
    lappend ::lines [format {*}$args]
}

proc sta_pin {inst pin} {
    set name [$inst getName]
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set found [get_pins -quiet $name/$pin]
    if {[llength $found] != 1} {
        fail "no pin $name/$pin"
    }
    return $found
}

# Late rising arrival at a pin at one corner, in ns.
proc pin_arrival {pin corner} {
    set worst ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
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

proc is_gate {inst} {
    string match sg13g2_slgcp* [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# CELLS BY KIND
set kinds {
    "root and trunk"       "carry the clock from the port to the leaf buffers"
    "gate feeds"           "drive clock gates only"
    "leaf buffers, free"   "drive ungated register clock pins, 8 at most"
    "leaf buffers, gated"  "drive register clock pins behind a gate"
    "delay cells"          "tree builder's latency balancing (delaybuf)"
    "load cells"           "tree builder's dummy loads on light leaves (clkload)"
    "SRAM clock buffers"   "early clock of each SRAM"
    "clk_ctrl delay cells" "bring clk_ctrl's mean arrival to clk_core's"
    "ECO clock buffers"    "added by the ECO rounds on slow clock nets"
}
set cells [dict create]
set areas [dict create]
set masters [dict create]
foreach {kind reason} $kinds {
    dict set cells $kind 0
    dict set areas $kind 0.0
    dict set masters $kind {}
}

# A buffer's kind follows its loads, without the dummy loads.
proc buffer_kind {inst} {
    set gates 0
    set registers 0
    set gated 0
    set others 0
    set output [$inst getFirstOutput]
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} {
            continue
        }
        set sink [$load getInst]
        if {[string match clkload* [$sink getName]]} {
            continue
        }
        if {[is_gate $sink]} {
            incr gates
        } elseif {[is_register $sink] || [[$sink getMaster] isBlock]} {
            incr registers
            if {[clock_port [$output getNet] 0] eq ""} {
                incr gated
            }
        } else {
            incr others
        }
    }
    if {$gates && !$registers && !$others} {
        return "gate feeds"
    }
    if {$registers} {
        return [expr {$gated ? "leaf buffers, gated" : "leaf buffers, free"}]
    }
    return "root and trunk"
}

set units [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_} $name]} {
        set kind [buffer_kind $inst]
    } elseif {[regexp {^clkload[0-9]} $name]} {
        set kind "load cells"
    } elseif {[regexp {^delaybuf_} $name]} {
        set kind "delay cells"
    } elseif {[regexp {^sram_clock_[0-9]} $name]} {
        set kind "SRAM clock buffers"
    } elseif {[regexp {^clk_ctrl_delay_[0-9]} $name]} {
        set kind "clk_ctrl delay cells"
    } elseif {[regexp {^eco[0-9]*_clock_[0-9]} $name]} {
        set kind "ECO clock buffers"
    } else {
        continue
    }
    set master [$inst getMaster]
    dict incr cells $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set masters $kind [$master getName] [expr {[dict exists [dict get $masters $kind] [$master getName]] ? [dict get $masters $kind [$master getName]] + 1 : 1}]
}

line "clock tree by kind of cell, %s" $::env(DATABASE)
line "%-22s %6s %10s  %s" kind cells "area um2" reason
set total_cells 0
set total_area 0.0
foreach {kind reason} $kinds {
    line "%-22s %6d %10.1f  %s" $kind [dict get $cells $kind] [dict get $areas $kind] $reason
    incr total_cells [dict get $cells $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
}
line "%-22s %6d %10.1f" total $total_cells $total_area
line ""
line "masters by kind"
foreach {kind reason} $kinds {
    if {[dict size [dict get $masters $kind]]} {
        set counts {}
        foreach master [lsort [dict keys [dict get $masters $kind]]] {
            lappend counts "[regsub {^sg13g2_} $master {}] [dict get $masters $kind $master]"
        }
        line "  %-20s %s" $kind [join $counts ", "]
    }
}

# CLOCK NET FANOUT
set worst_fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set worst_fanout [expr {max($worst_fanout, $loads)}]
}
line ""
line "largest fanout of a clock net          %d" $worst_fanout

# HOLD BUFFERS
# The receivers' skid entry loads frame_bits[38:2] directly. Its D pins
# behind a hold buffer are counted, as in runs/rx_hold.tcl.
set entry_pattern {^u_rx\\?\[(\d+)\\?\]\.rx_line\.single_entry\.entry\\?\[(\d+)\\?\]\$_DFF_PN0_$}
set frame_pattern {^u_rx\\?\[(\d+)\\?\]\.rx_line\.frame_bits\\?\[(\d+)\\?\]\$_DFF_PN0_$}

proc hold_cell {inst} {
    expr {[string match hold* [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}
}

proc hold_chain {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![hold_cell [$driver getInst]]} {
            break
        }
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $count
}

set hold_cells 0
set hold_area 0.0
set entries {}
set frames [dict create]
foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
        incr hold_cells
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    } elseif {[regexp $entry_pattern [$inst getName] -> rx bit]} {
        lappend entries [list $inst $rx $bit]
    } elseif {[regexp $frame_pattern [$inst getName] -> rx bit]} {
        dict set frames $rx,$bit $inst
    }
}
if {![llength $entries]} {
    fail "no skid entry register"
}
set behind 0
set rx_buffers 0
foreach entry $entries {
    set chain [hold_chain [[lindex $entry 0] findITerm D]]
    if {$chain} {
        incr behind
        incr rx_buffers $chain
    }
}
line "hold buffers (hold*)                    %d, %.1f um2" $hold_cells $hold_area

# Hold chains by the pins where they end: a scan link, an SRAM pin, a port or
# the unit of a register's data pin. A chain with ends of several kinds is
# counted under each.
proc chain_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[hold_cell $inst]} {
            lappend ends {*}[chain_ends [[$inst getFirstOutput] getNet]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend ends "SRAM inputs"
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend ends "scan links"
        } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            # an antenna diode on the chain's net ends nothing
        } elseif {[regexp {^([a-z_]+)} [$inst getName] -> unit]} {
            lappend ends "data, $unit"
        } else {
            lappend ends "data, [$inst getName]"
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend ends ports
    }
    return $ends
}
set by_end [dict create]
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [hold_cell [$driver getInst]]} {
        continue
    }
    foreach end [lsort -unique [chain_ends [[$inst getFirstOutput] getNet]]] {
        dict incr by_end $end
    }
}
foreach end [lsort [dict keys $by_end]] {
    line "  chains ending at %-20s %6d" $end [dict get $by_end $end]
}
line "entry D pins behind a hold buffer       %d of %d, %d buffers" $behind [llength $entries] $rx_buffers

# SHARED CLOCK PATH
# For each entry bit and the frame bit that it loads, the late arrival at
# the point where their clock paths part, at the slow corner. Clock
# reconvergence pessimism is removed up to that point.
proc clock_path {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

set shared {}
set own {}
foreach entry $entries {
    lassign $entry inst rx bit
    set frame [dict get $frames $rx,[expr {$bit + 2}]]
    set frame_path [clock_path [$frame findITerm CLK]]
    set common ""
    foreach net [clock_path [$inst findITerm CLK]] {
        if {$net in $frame_path} {
            set common $net
            break
        }
    }
    if {$common eq ""} {
        fail "no common clock path for [$inst getName]"
    }
    set driver [$common getFirstOutput]
    set split [expr {$driver eq "NULL" ? 0.0 : [pin_arrival [sta_pin [$driver getInst] [[$driver getMTerm] getName]] slow]}]
    lappend shared $split
    lappend own [expr {[pin_arrival [sta_pin $inst CLK] slow] - $split}]
}
set shared [lsort -real $shared]
set own [lsort -real $own]
set middle [expr {[llength $shared] / 2}]
line "entry and frame bit, shared clock path  median %.3f ns, least %.3f ns (slow, late)" [lindex $shared $middle] [lindex $shared 0]
line "entry and frame bit, entry's own path   median %.3f ns, most %.3f ns (slow, late)" [lindex $own $middle] [lindex $own end]

# ARRIVALS
set means [dict create]
foreach clock {clk_core clk_ctrl} {
    foreach corner {slow fast typ} {
        dict set means $clock,$corner [mean_clock_arrival $clock $corner]
    }
}
line ""
foreach clock {clk_core clk_ctrl} {
    foreach corner {slow fast typ} {
        line "%-9s %-5s mean register arrival %.3f ns" $clock $corner [dict get $means $clock,$corner]
    }
}
set sram_arrivals [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set kind [expr {[[$inst getMaster] getName] eq $fifo_macro ? "FIFO" : "table"}]
        foreach corner {slow fast} {
            dict lappend sram_arrivals "$kind $corner" [pin_arrival [sta_pin $inst A_CLK] $corner]
        }
    }
}
foreach key [lsort [dict keys $sram_arrivals]] {
    set values [lsort -real [dict get $sram_arrivals $key]]
    line "%-10s SRAM clock pins %.3f to %.3f ns" $key [lindex $values 0] [lindex $values end]
}

# PORT REGISTERS
# Sign-off holds the registers on port paths near their clock's mean
# arrival, taken midway between early and late.
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_output_delay]} {
        lappend port_registers [get_cells -of_objects [$end pin]]
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers {*}[get_cells -quiet -of_objects [[[$end path] start_path] pin]]
}
set worst_offset [dict create]
foreach cell [lsort -unique $port_registers] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] != 1} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
            set offset [expr {abs(1e9 * $time - [dict get $means $clock,$corner])}]
            if {![dict exists $worst_offset $clock,$corner] || $offset > [lindex [dict get $worst_offset $clock,$corner] 0]} {
                dict set worst_offset $clock,$corner [list $offset [get_full_name $cell]]
            }
        }
    }
}
line ""
foreach key [lsort [dict keys $worst_offset]] {
    lassign [split $key ,] clock corner
    lassign [dict get $worst_offset $key] offset name
    line "%-9s %-5s port register farthest from the mean %.3f ns, %s" $clock $corner $offset $name
}

# SLEW
# At the typical corner, where sign-off holds register clock pins to 150 ps.
set typ_scene [sta::find_scene typ]
proc typ_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    expr {max([$vertex slew_scenes_string rise $::typ_scene max 0 4], [$vertex slew_scenes_string fall $::typ_scene max 0 4])}
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [typ_slew $pin]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.150} {
        incr over
    }
}
set worst_gate 0.0
set worst_gate_name ""
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        set slew [typ_slew [sta_pin $inst CLK]]
        if {$slew > $worst_gate} {
            set worst_gate $slew
            set worst_gate_name [$inst getName]
        }
    }
}
line ""
line "worst register clock pin slew, typ     %.1f ps at %s" [expr {$worst * 1e3}] $worst_pin
line "register clock pins over 150 ps, typ   %d" $over
line "worst clock gate CLK slew, typ         %.1f ps at %s" [expr {$worst_gate * 1e3}] $worst_gate_name

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
puts $channel ""
close $channel

utl::redirectFileAppendBegin $::env(REPORT)
report_clock_skew
puts "\npower at the typical corner, default activity, placement parasitics"
report_power -corner typ
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec cat $::env(REPORT)]
