# Where the receivers' functional hold buffers come from.
#
# Each receiver line loads its frame into the skid entry (rx_line,
# single_entry.entry) on a clock gated by frame_written, from the frame
# shift register (frame_bits) on the line's free clock. This script counts,
# at each stage from the clock tree on, the entry D pins that sit behind a
# hold buffer and the hold buffers of those chains, and, on the final
# database with the final extraction of one corner, the mean clock arrival
# at each line's frame_bits and entry registers, how much later each entry
# bit is clocked than its frame bit, and which clk_core tree each register
# and clock gate hangs on.
#
#   BUILD=build/coyote_rdo SDC=constraints/coyote_rdo_func.sdc CORNER=fast \
#   REPORT=rx_hold.rpt openroad -exit -no_init -threads 4 runs/rx_hold.tcl
#
# An analysis run by hand, not one of the own checks. It fails when a
# checkpoint, an extraction or the registers it looks for are missing.

proc fail {message} {
    puts stderr "rx_hold: FAIL $message"
    exit 1
}

foreach name {BUILD SDC CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# The database keeps the brackets of flattened names escaped.
set entry_pattern {^u_rx\\?\[(\d+)\\?\]\.rx_line\.single_entry\.entry\\?\[(\d+)\\?\]\$_DFF_PN0_$}
set frame_pattern {^u_rx\\?\[(\d+)\\?\]\.rx_line\.frame_bits\\?\[(\d+)\\?\]\$_DFF_PN0_$}

proc hold_cell {inst} {
    return [expr {[string match hold* [$inst getName]]
                  && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}

# The hold buffers in front of a D pin: from its driver back through hold buffers.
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

# STAGES
set lines [list [format "%-8s %8s %14s %14s" stage entries "D behind hold" "hold buffers"]]
foreach {stage path} {cts cts/cts.odb grt grt/grt.odb eco eco/eco.odb eco2 eco2/eco.odb
                      eco3 eco3/eco.odb eco4 eco4/eco.odb final final/final.odb} {
    set path $::env(BUILD)/$path
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "read_db $path: $message"
    }
    set entries 0
    set behind 0
    set buffers 0
    foreach inst [[[$database getChip] getBlock] getInsts] {
        if {![regexp $entry_pattern [$inst getName]]} {
            continue
        }
        incr entries
        set chain [hold_chain [$inst findITerm D]]
        if {$chain} {
            incr behind
            incr buffers $chain
        }
    }
    if {$entries == 0} {
        fail "no skid entry register in $path"
    }
    lappend lines [format "%-8s %8d %14d %14d" $stage $entries $behind $buffers]
    odb::dbDatabase_destroy $database
}

# CLOCK ARRIVALS on the final layout, at one corner.
source flow/settings.tcl
source flow/parasitics.tcl
set corner $::env(CORNER)
if {![info exists corner_rc($corner)]} {
    fail "unknown corner $corner"
}
set corner_names [list $corner]
set thread_count [ord::thread_count]
source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint $build/final/final.odb
set spef $build/final/$corner_rc($corner).spef
if {![file readable $spef]} {
    fail "cannot read $spef"
}
read_spef $spef

proc sta_pin {inst pin} {
    set name [$inst getName]
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set name $name/$pin
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
        fail "no pin $name"
    }
    return $found
}

set arrivals [dict create]
set capture [dict create]
set launch [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $entry_pattern [$inst getName] -> line]} {
        set kind entry
    } elseif {[regexp $frame_pattern [$inst getName] -> line]} {
        set kind frame
    } else {
        continue
    }
    set value [get_property [sta_pin $inst CLK] arrival_min_rise]
    if {![string is double -strict $value]} {
        fail "no clock arrival at [$inst getName]/CLK"
    }
    dict lappend arrivals $line,$kind $value
    regexp [expr {$kind eq "entry" ? $entry_pattern : $frame_pattern}] [$inst getName] -> line bit
    dict set [expr {$kind eq "entry" ? "capture" : "launch"}] $line,$bit $value
    if {$kind eq "entry" && [hold_chain [$inst findITerm D]]} {
        dict incr arrivals $line,behind
    }
}

# TREES
# Which of the tree builder's two clk_core trees each register and clock gate
# hangs on: the register tree below clkbuf_regs_0_clk_core or the other below
# clkbuf_0_clk_core, found by walking up from its clock pin. Spare flops have
# their clock pin tied and are counted apart.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[$inst getName] in {clkbuf_regs_0_clk_core clkbuf_0_clk_core}} {
            return [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}
set roots [dict create]
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $spare_prefix* [$inst getName]]} {
        if {[regexp {^sg13g2_s?df} $master]} {
            incr spare_flops
        }
        continue
    }
    if {[string match sg13g2_slgcp* $master]} {
        set kind "clock gates"
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        set kind registers
    } else {
        continue
    }
    dict incr roots "$kind,[clock_root [$inst findITerm CLK]]"
}
if {![dict exists $roots "registers,clkbuf_regs_0_clk_core"] || ![dict exists $roots "clock gates,clkbuf_0_clk_core"]} {
    fail "the two clk_core trees were not found"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
lappend lines "" "clock arrival (min, rise) at the $corner corner, ns"
lappend lines [format "%-5s %10s %10s %12s %14s" line frame_bits entry "entry later" "D behind hold"]
for {set line 0} {$line < 32} {incr line} {
    foreach kind {frame entry} {
        if {![dict exists $arrivals $line,$kind]} {
            fail "line $line has no $kind register"
        }
    }
    set frame [mean [dict get $arrivals $line,frame]]
    set entry [mean [dict get $arrivals $line,entry]]
    set behind [expr {[dict exists $arrivals $line,behind] ? [dict get $arrivals $line,behind] : 0}]
    lappend lines [format "%-5d %10.3f %10.3f %12.3f %14d" $line $frame $entry [expr {$entry - $frame}] $behind]
}

# Each entry bit loads the frame bit two places up (entry <= frame_bits[38:2]):
# how much later its clock arrives than that bit's.
set differences {}
dict for {key value} $capture {
    lassign [split $key ,] line bit
    if {![dict exists $launch $line,[expr {$bit + 2}]]} {
        fail "no frame_bits\[[expr {$bit + 2}]\] in line $line"
    }
    lappend differences [expr {$value - [dict get $launch $line,[expr {$bit + 2}]]}]
}
set differences [lsort -real $differences]
lappend lines "" "entry bit's clock later than its frame bit's, $corner corner, [llength $differences] bits"
foreach bound {0.0 0.05 0.10 0.15 0.20} {
    set over 0
    foreach difference $differences {
        if {$difference > $bound} {
            incr over
        }
    }
    lappend lines [format "  more than %.2f ns %6d" $bound $over]
}
lappend lines [format "  least %.3f ns, median %.3f ns, most %.3f ns" [lindex $differences 0] \
    [lindex $differences [expr {[llength $differences] / 2}]] [lindex $differences end]]

lappend lines "" "clock pins by the clk_core tree above them"
foreach key [lsort [dict keys $roots]] {
    lassign [split $key ,] kind root
    lappend lines [format "  %-12s %-24s %6d" $kind $root [dict get $roots $key]]
}
lappend lines [format "  %-12s %-24s %6d" "spare flops" "on no tree" $spare_flops]

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
