proc fail {message} {
    puts stderr "growth: FAIL $message"
    exit 1
}

foreach name {DATABASE PLACED_DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (DATABASE=final.odb PLACED_DATABASE=place.odb REPORT=growth.rpt openroad -exit -no_init scripts/growth.tcl)"
    }
}

# FLOW SETTINGS
set flow [interp create]
if {[catch {$flow eval {source flow/settings.tcl}} message]} {
    fail "flow/settings.tcl: $message"
}
foreach name {antenna_diode tie_high tie_low spare_prefix} {
    if {[catch {$flow eval [list set $name]} value]} {
        fail "flow/settings.tcl sets no $name"
    }
    set settings($name) $value
}
set tie_cells [list [lindex $settings(tie_high) 0] [lindex $settings(tie_low) 0]]

# DATABASES
# Each database is read into one of its own, so that both can be compared in one session.
proc load_block {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "read_db $path: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no block"
    }
    return [$chip getBlock]
}
set final [load_block $::env(DATABASE)]
set placed [load_block $::env(PLACED_DATABASE)]
set dbu [$final getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach side {Core Die} {
    set a [$final get${side}Area]
    set b [$placed get${side}Area]
    if {[list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] ne [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
        fail "[string tolower $side] areas differ, so $::env(PLACED_DATABASE) is not this layout's placement"
    }
}
set core [$final getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
    fail "$::env(DATABASE) has no core area"
}

# CLASSES
# Names are those that the flow's tools give: the tree builder and the flow's own tree cells
# (cts.tcl), the fanout trees of global placement (gpl.tcl), repair_timing and repair_design, buffer_ports (stitch.tcl) and the ECO rounds
# (eco.tcl). A repair cell inside a unit carries the unit's path before its own name. Spare cells
# and their tie cells (gpl.tcl) carry the spare prefix and are placed with the logic, so the class
# only counts those that a later stage added or removed.
set classes {
    clock_tree   "clock tree"
    hold         "hold buffers"
    repair       "setup and design repair"
    ports        "port buffers"
    eco          "ECO"
    tie          "tie cells"
    antenna      "antenna diodes"
    spares       "spare cells"
    resizing     "resizing"
}
set patterns {
    clock_tree {^(clkbuf_|clkload[0-9]|delaybuf_|sram_clock_[0-9]|clk_ctrl_delay_[0-9])}
    hold       {^hold[0-9]+$}
    repair     {^(wire|rebuffer|split|fanout|max_cap|max_length|buffer|clone|load_slew|place|tree_)[0-9]+$}
    ports      {^(input|output)[0-9]+$}
    eco        {^eco[0-9]*_(clock|net|pin)_[0-9]+$}
}

proc class_of {inst} {
    if {[string match $::settings(spare_prefix)* [$inst getName]]} {
        return spares
    }
    set master [[$inst getMaster] getName]
    if {[string match $::settings(antenna_diode)* $master]} {
        return antenna
    }
    if {$master in $::tie_cells} {
        return tie
    }
    set name [$inst getName]
    set leaf [regsub {^.*/} $name {}]
    dict for {class pattern} $::patterns {
        if {[regexp $pattern $name] || [regexp $pattern $leaf]} {
            return $class
        }
    }
    return ""
}

proc counted {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ne "CORE_SPACER"}]
}

# GROWTH
foreach {class label} $classes {
    set count($class) 0
    set area($class) 0.0
    set members($class) {}
}
set unaccounted {}
set resized_up 0
set resized_down 0

set placed_masters [dict create]
set placed_area 0.0
set placed_macro_area 0.0
set placed_later {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [class_of $inst] ni {"" repair tie spares}} {
        lappend placed_later [$inst getName]
    }
    if {[[$inst getMaster] isBlock]} {
        set placed_macro_area [expr {$placed_macro_area + [master_area [$inst getMaster]]}]
    } elseif {[counted $inst]} {
        dict set placed_masters [$inst getName] $inst
        set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
    }
}

if {[llength $placed_later]} {
    fail "$::env(PLACED_DATABASE) holds [llength $placed_later] cells that only later stages add, first [lindex $placed_later 0], so it is not a placement checkpoint"
}

set final_area 0.0
set final_macro_area 0.0
set present [dict create]
set spare_cells 0
set spare_area 0.0
set spare_flops 0
set spare_ties 0
foreach inst [$final getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set final_macro_area [expr {$final_macro_area + [master_area $master]}]
        continue
    }
    if {![counted $inst]} {
        continue
    }
    set name [$inst getName]
    set cell_area [master_area $master]
    set final_area [expr {$final_area + $cell_area}]
    dict set present $name 1
    if {[class_of $inst] eq "spares"} {
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
        if {[$inst findITerm CLK] ne "NULL"} {
            incr spare_flops
        }
        if {[$master getName] in $tie_cells} {
            incr spare_ties
        }
    }
    if {[dict exists $placed_masters $name]} {
        set before [[dict get $placed_masters $name] getMaster]
        if {[$before getName] ne [$master getName]} {
            set change [expr {$cell_area - [master_area $before]}]
            incr count(resizing)
            set area(resizing) [expr {$area(resizing) + $change}]
            if {$change >= 0} {
                incr resized_up
            } else {
                incr resized_down
            }
        }
        continue
    }
    set class [class_of $inst]
    if {$class eq ""} {
        lappend unaccounted "added $name ([$master getName])"
        continue
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    lappend members($class) $inst
}

# Cells of the placement that the later stages removed count against their class.
set removed {}
dict for {name inst} $placed_masters {
    if {[dict exists $present $name]} {
        continue
    }
    set cell_area [master_area [$inst getMaster]]
    set class [class_of $inst]
    if {$class eq ""} {
        lappend unaccounted "removed $name ([[$inst getMaster] getName])"
        continue
    }
    incr count($class) -1
    set area($class) [expr {$area($class) - $cell_area}]
    lappend removed [list $class $inst]
}

set growth [expr {$final_area + $final_macro_area - $placed_area - $placed_macro_area}]
set classified 0.0
foreach {class label} $classes {
    set classified [expr {$classified + $area($class)}]
}
set left [expr {$growth - $classified}]
proc points {value} {
    return [expr {100.0 * $value / $::core_area}]
}

# NETLIST TRACING
proc buffer_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc diode {inst} {
    return [string match $::settings(antenna_diode)* [[$inst getMaster] getName]]
}
proc hold_cell {inst} {
    return [expr {[class_of $inst] eq "hold" && ![dict exists $::placed_masters [$inst getName]]}]
}
proc clocked {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock port behind a clock pin's net, through tree buffers, delay cells and clock gates.
set clock_memo [dict create]
proc clock_of_net {net} {
    set start [$net getName]
    if {[dict exists $::clock_memo $start]} {
        return [dict get $::clock_memo $start]
    }
    set clock ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set clock [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set ::clock_memo $start $clock
    return $clock
}
proc clock_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm A_CLK]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    return [clock_of_net [$pin getNet]]
}

# The pins where a net ends, through buffers and delay cells: {kind instance pin} with kind
# sram, clocked, logic or port.
proc ends_of {nets} {
    set ends {}
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend ends [list port [$term getName] ""]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[diode $inst]} {
                continue
            } elseif {[[$inst getMaster] isBlock]} {
                lappend ends [list sram $inst $pin]
            } elseif {[clocked $inst]} {
                lappend ends [list clocked $inst $pin]
            } elseif {[buffer_cell $inst]} {
                lappend nets [output_net $inst]
            } else {
                lappend ends [list logic $inst $pin]
            }
        }
    }
    return $ends
}

# The driver of a net, back through buffers and delay cells: {kind instance} with kind
# port, sram, clocked, tie, logic or open.
proc source_of {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list port [$term getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list open ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list sram $inst]
        } elseif {[clocked $inst]} {
            return [list clocked $inst]
        } elseif {$master in $::tie_cells} {
            return [list tie $inst]
        } elseif {[buffer_cell $inst] && [$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list logic $inst]
        }
    }
    return [list open ""]
}

# Clocks of the registers and SRAMs in a logic cone, backward from the inputs of an instance
# or forward from its outputs. The walk stops after cone_limit cells, and the cone is then
# marked as cut.
set cone_limit 5000
proc cone_clocks {inst direction} {
    set clocks {}
    set pending [list $inst]
    set seen [dict create [$inst getName] 1]
    set cut 0
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        if {[dict size $seen] > $::cone_limit} {
            set cut 1
            break
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {$direction eq "back" && [$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                set next [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
            } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
                set next {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next [$load getInst]
                    }
                }
            } else {
                continue
            }
            foreach other $next {
                if {[dict exists $seen [$other getName]] || [diode $other]} {
                    continue
                }
                dict set seen [$other getName] 1
                if {[[$other getMaster] isBlock] || [clocked $other]} {
                    lappend clocks [clock_of $other]
                } else {
                    lappend pending $other
                }
            }
        }
    }
    return [list [lsort -unique [lsearch -all -inline -not $clocks {}]] $cut]
}

proc unit_of {name} {
    foreach part [split [string map {\\ {}} $name] ./] {
        if {[regexp {^(u_[A-Za-z0-9_]+?)(?:_\d+)?(?:\[\d+\])?$} $part -> unit]} {
            return $unit
        }
    }
    return top
}

# HOLD CHAINS
# A chain is a tree of hold buffers, each driving the next. It is counted once, under the first
# of these kinds that its ends show: a scan link (a scan flop's SCD), an SRAM input, a clock
# domain crossing (launching and capturing registers on more than one clock, through the logic
# cones next to the chain where it starts or ends at a gate), a port, or the unit of its first end.
set hold_kinds {}
set hold_buffers 0
set direct [dict create different {0 0} same {0 0}]
set mixed 0
set mixed_chains 0
set cut_cones 0
set link_leaves [dict create same {0 0} different {0 0} crossing {0 0} port {0 0} logic {0 0}]
proc link_tally {kind buffers} {
    lassign [dict get $::link_leaves $kind] chains total
    dict set ::link_leaves $kind [list [incr chains] [expr {$total + $buffers}]]
}
proc tally {kind buffers} {
    if {![dict exists $::hold_kinds $kind]} {
        dict set ::hold_kinds $kind {0 0}
    }
    lassign [dict get $::hold_kinds $kind] chains total
    dict set ::hold_kinds $kind [list [incr chains] [expr {$total + $buffers}]]
}

foreach root $members(hold) {
    set input [[$root findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$driver ne "NULL" && [hold_cell [$driver getInst]]} {
        continue
    }

    set chain {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        lappend chain $cell
        set net [output_net $cell]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [hold_cell [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
    }
    incr hold_buffers [llength $chain]

    set ends [ends_of [list [output_net $root]]]
    set source [expr {$input eq "NULL" ? {open ""} : [source_of $input]}]
    lassign $source source_kind source_inst

    set kinds {}
    set links {}
    set sink_clocks {}
    foreach end $ends {
        lassign $end kind inst pin
        if {$kind eq "clocked" && $pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
            lappend kinds link
            lappend links $inst
        } elseif {$kind eq "sram"} {
            lappend kinds sram
        } elseif {$kind eq "port"} {
            lappend kinds port
        } else {
            lappend kinds functional
        }
        if {$kind in {clocked sram}} {
            lappend sink_clocks [clock_of $inst]
        } elseif {$kind eq "logic"} {
            lassign [cone_clocks $inst forward] clocks cut
            lappend sink_clocks {*}$clocks
            incr cut_cones $cut
        }
    }
    set source_clocks {}
    if {$source_kind in {clocked sram}} {
        set source_clocks [list [clock_of $source_inst]]
    } elseif {$source_kind eq "logic"} {
        lassign [cone_clocks $source_inst back] source_clocks cut
        incr cut_cones $cut
    }
    set clocks [lsort -unique [lsearch -all -inline -not [concat $source_clocks $sink_clocks] {}]]
    if {[llength [lsort -unique $kinds]] > 1} {
        incr mixed [llength $chain]
        incr mixed_chains
    }

    set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    if {$source_kind eq "clocked" && $end_kinds eq "clocked"} {
        set leaf [[$source_inst findITerm CLK] getNet]
        set pair same
        foreach end $ends {
            if {[[[lindex $end 1] findITerm CLK] getNet] ne $leaf} {
                set pair different
            }
        }
        lassign [dict get $direct $pair] chains buffers
        dict set direct $pair [list [incr chains] [expr {$buffers + [llength $chain]}]]
    }

    if {"link" in $kinds} {
        tally "scan links" [llength $chain]
        set sink [lindex $links 0]
        if {$source_kind ne "clocked"} {
            link_tally [expr {$source_kind eq "port" ? "port" : "logic"}] [llength $chain]
        } elseif {[[$sink findITerm CLK] getNet] eq [[$source_inst findITerm CLK] getNet]} {
            link_tally same [llength $chain]
        } else {
            link_tally different [llength $chain]
        }
        if {$source_kind eq "clocked" && [clock_of $source_inst] ne [clock_of $sink]} {
            link_tally crossing [llength $chain]
        }
    } elseif {"sram" in $kinds} {
        tally "SRAM inputs" [llength $chain]
    } elseif {[llength $source_clocks] && [llength $sink_clocks] && [llength $clocks] > 1} {
        tally "clock domain crossings" [llength $chain]
    } elseif {$source_kind eq "port" || "port" in $kinds} {
        tally "ports" [llength $chain]
    } elseif {[llength $ends]} {
        set first [lindex $ends 0 1]
        tally "functional, [unit_of [$first getName]]" [llength $chain]
    } else {
        tally "no end" [llength $chain]
    }
}

# Every scan link of the final layout, with or without hold buffers, by the leaf nets it joins.
# Spare flops have their scan input tied and are on no chain.
set all_links [dict create different 0 same 0 port 0 logic 0 crossing 0]
foreach inst [$final getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$inst findITerm SCE] eq "NULL" || [$scan_data getNet] eq "NULL"
        || [class_of $inst] eq "spares"} {
        continue
    }
    lassign [source_of [$scan_data getNet]] kind source_inst
    if {$kind eq "port"} {
        dict incr all_links port
    } elseif {$kind ne "clocked"} {
        dict incr all_links logic
    } elseif {[[$source_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        dict incr all_links same
    } else {
        dict incr all_links different
    }
    if {$kind eq "clocked" && [clock_of $source_inst] ne [clock_of $inst]} {
        dict incr all_links crossing
    }
}

# TIE CELLS
# Tie cells of the final layout by the pins they hold, and the placement's tie cells that
# later stages removed, by what they held there. The spare cells' own tie cells are counted
# with the spares.
set tie_uses [dict create]
foreach inst [$final getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells || [class_of $inst] eq "spares"} {
        continue
    }
    set net [output_net $inst]
    set uses {}
    if {$net ne "NULL"} {
        foreach end [ends_of [list $net]] {
            lassign $end kind load pin
            if {$kind eq "sram"} {
                switch -glob $pin {
                    A_BIST_* {lappend uses "SRAM test pins (A_BIST_*)"}
                    A_BM* {lappend uses "SRAM mask pins (A_BM)"}
                    A_DLY {lappend uses "SRAM A_DLY pins"}
                    default {lappend uses "SRAM [regsub {\[.*} $pin {}] pins"}
                }
            } elseif {$kind eq "port"} {
                lappend uses ports
            } else {
                lappend uses logic
            }
        }
    }
    # A tie cell that holds pins of several kinds is counted under its SRAM pins.
    set sram_uses [lsearch -all -inline $uses SRAM*]
    if {[llength $sram_uses]} {
        dict incr tie_uses [lindex $sram_uses 0]
    } elseif {[llength $uses]} {
        dict incr tie_uses [lindex $uses 0]
    } else {
        dict incr tie_uses open
    }
}
set tie_removed [dict create]
foreach entry $removed {
    lassign $entry class inst
    if {$class ne "tie"} {
        continue
    }
    set net [output_net $inst]
    set held [expr {$net ne "NULL" && [llength [$net getBTerms]] ? "ports" : "logic"}]
    dict incr tie_removed $held
}

# REPORT
set lines {}
proc line {args} {
    lappend ::lines [format {*}$args]
}
set placed_utilization [expr {100.0 * ($placed_area + $placed_macro_area) / $core_area}]
set final_utilization [expr {100.0 * ($final_area + $final_macro_area) / $core_area}]
line "growth: %s placed, %s final" $::env(PLACED_DATABASE) $::env(DATABASE)
line "placed   %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $placed_utilization $placed_area $placed_macro_area $core_area
line "final    %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $final_utilization $final_area $final_macro_area $core_area
line ""
line "%-40s %8s %12s %8s" class cells "area um2" points
foreach {class label} $classes {
    line "%-40s %8d %12.1f %8.3f" $label $count($class) $area($class) [points $area($class)]
}
line "%-40s %8d %12.1f %8.3f" unaccounted [llength $unaccounted] $left [points $left]
set cell_change [expr {[dict size $present] - [dict size $placed_masters]}]
line "%-40s %8d %12.1f %8.3f" "growth after placement" $cell_change $growth [points $growth]
line "Resized cells are not in the cell total: %d larger, %d smaller." $resized_up $resized_down
line "Spare cells in the final layout, not growth: %d, %.1f um2, %.3f points, of them %d flops and %d tie cells." \
    $spare_cells $spare_area [points $spare_area] $spare_flops $spare_ties

line ""
line "%-40s %8s %8s" "hold buffers by chain end" buffers chains
set order [list "scan links" "SRAM inputs" "clock domain crossings" ports]
lappend order {*}[lsort [lsearch -all -inline [dict keys $hold_kinds] functional*]] "no end"
foreach kind $order {
    if {![dict exists $hold_kinds $kind]} {
        continue
    }
    lassign [dict get $hold_kinds $kind] chains buffers
    line "  %-38s %8d %8d" $kind $buffers $chains
}
line "  %-38s %8d %8d" "included above, ends of two kinds" $mixed $mixed_chains

line ""
line "%-40s %8s %8s %8s" "scan links by leaf net" links buffered buffers
foreach {kind label} {different "between different leaf nets" same "on the same leaf net" port "from scan_in" logic "from a gate"} {
    lassign [dict get $link_leaves $kind] chains buffers
    line "  %-38s %8d %8d %8d" $label [dict get $all_links $kind] $chains $buffers
}
lassign [dict get $link_leaves crossing] chains buffers
line "  %-38s %8d %8d %8d" "of these, clk_ctrl to clk_core" [dict get $all_links crossing] $chains $buffers

line ""
line "%-40s %8s %8s" "register to register, no logic between" buffers chains
foreach {kind label} {different "between different leaf nets" same "on the same leaf net"} {
    lassign [dict get $direct $kind] chains buffers
    line "  %-38s %8d %8d" $label $buffers $chains
}
if {$cut_cones} {
    line "  %d logic cones were cut at %d cells, so their clocks are partial." $cut_cones $cone_limit
}

line ""
line "%-40s %8s %12s" "clock tree by master" cells "area um2"
set by_master [dict create]
foreach inst $members(clock_tree) {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set master_areas([$master getName]) [master_area $master]
}
foreach master [lsort [dict keys $by_master]] {
    set cells [dict get $by_master $master]
    line "  %-38s %8d %12.1f" $master $cells [expr {$cells * $master_areas($master)}]
}
set by_kind [dict create]
foreach inst $members(clock_tree) {
    regexp {^(clkbuf|clkload|delaybuf|sram_clock|clk_ctrl_delay)} [$inst getName] -> kind
    dict incr by_kind $kind
}
line "  %s" [join [lmap {kind cells} $by_kind {format "%s %d" $kind $cells}] ", "]

line ""
line "%-40s %8s" "tie cells in the final layout" cells
foreach use [lsort [dict keys $tie_uses]] {
    line "  %-38s %8d" $use [dict get $tie_uses $use]
}
dict for {held cells} $tie_removed {
    line "  %-38s %8d" "removed after placement, $held" $cells
}

line ""
line "%-40s %8s %12s" "other classes by name" cells "area um2"
foreach class {repair ports eco} {
    set groups [dict create]
    set group_area [dict create]
    foreach inst $members($class) {
        set leaf [regsub {^.*/} [$inst getName] {}]
        regsub {[0-9]+$} [regsub {_[0-9]+$} $leaf {}] {} group
        dict incr groups $group
        if {![dict exists $group_area $group]} {
            dict set group_area $group 0.0
        }
        dict set group_area $group [expr {[dict get $group_area $group] + [master_area [$inst getMaster]]}]
    }
    foreach group [lsort [dict keys $groups]] {
        line "  %-38s %8d %12.1f" "[dict get $classes $class], $group*" [dict get $groups $group] [dict get $group_area $group]
    }
}

set status PASS
if {abs($final_macro_area - $placed_macro_area) > 1.0} {
    set status FAIL
    line "FAIL  growth             macro area %.0f um2 placed, %.0f um2 final" $placed_macro_area $final_macro_area
} elseif {abs($left) > 1.0} {
    set status FAIL
    line "FAIL  growth             %.1f um2 in %d cells of no class, first: %s" $left [llength $unaccounted] [join [lrange $unaccounted 0 4] {, }]
} elseif {$hold_buffers != [llength $members(hold)]} {
    set status FAIL
    line "FAIL  growth             %d hold buffers on chains, %d added" $hold_buffers [llength $members(hold)]
} else {
    line "PASS  growth             %.2f points after placement, every class accounted (%.1f um2 left)" [points $growth] $left
}

foreach text $lines {
    puts $text
}
if {[catch {
    file mkdir [file dirname $::env(REPORT)]
    set channel [open $::env(REPORT) w]
    puts $channel [join $lines \n]
    close $channel
} message]} {
    fail "cannot write $::env(REPORT): $message"
}
puts "growth: report written to $::env(REPORT)"
if {$status ne "PASS"} {
    exit 1
}
