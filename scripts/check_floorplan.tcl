if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
    puts stderr "check_floorplan: FAIL DATABASE is not set (DATABASE=DATABASE.odb openroad -exit -no_init scripts/check_floorplan.tcl)"
    exit 1
}
set database $::env(DATABASE)
set frozen [expr {[info exists ::env(OUTLINE_FROZEN)] && $::env(OUTLINE_FROZEN) eq "1"}]

set fifo_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set table_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set target_utilization 56.0
set utilization_tolerance 2.0
set corridor_um 60.0
set chain_count 8

set results {}
proc result {state item detail} {
    lappend ::results $state
    puts [format "%-5s %-18s %s" $state $item $detail]
}

if {![file readable $database]} {
    puts stderr "check_floorplan: FAIL cannot read $database"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts stderr "check_floorplan: FAIL read_db: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $database, die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# FLOW SETTINGS
# The settings are read in an interpreter of their own, so that their names cannot clash with this script's.
set flow [interp create]
if {[catch {$flow eval {source flow/settings.tcl}} message]} {
    puts stderr "check_floorplan: FAIL flow/settings.tcl: $message"
    exit 1
}
foreach name {macro_halo table_corridor spare_prefix} {
    if {[catch {$flow eval [list set $name]} value]} {
        puts stderr "check_floorplan: FAIL flow/settings.tcl sets no $name"
        exit 1
    }
    set settings($name) $value
}
set settings(pin_layers) {Metal2 Metal3 Metal4 Metal5}

# The flow's routing layers, from its set_routing_layers call, with the settings' variables filled in.
set settings(signal_layers) ""
foreach path [glob -nocomplain flow/*.tcl] {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        lappend settings(signal_layers) [list $path [$flow eval [list subst $layers]]]
    }
}

# INSTANCES
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# UTILIZATION
# Utilization is judged on the placed design, the cells after placement and its repair. A later
# checkpoint is judged by the placement checkpoint of its build (PLACED_DATABASE), and its own
# figure is only reported. Cells that only later stages add are found by the names of
# scripts/growth.tcl, and fill and antenna diodes by their type. Spare cells take rows like any
# cell, so their area counts, and it is shown apart.
set later_names {(^|/)(clkbuf_|clkload[0-9]|delaybuf_|sram_clock_[0-9]|clk_ctrl_delay_[0-9]|hold[0-9]+$|(input|output)[0-9]+$|eco[0-9]*_(clock|net|pin)_[0-9]+$)}
proc later_cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp $::later_names [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc utilization_of {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set spare_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set cell_area [expr {$cell_area + $area}]
            if {[string match $::settings(spare_prefix)* [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
        return ""
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return [list $utilization [format "%.1f%% (cells %.0f um2, of which spares %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $spare_area $macro_area $core_area]]
}

proc judge_utilization {utilization detail} {
    append detail [format ", target %.0f%% within %.0f points" $::target_utilization $::utilization_tolerance]
    if {!$::frozen} {
        result INFO utilization "$detail, not judged until the outline is frozen"
    } elseif {abs($utilization - $::target_utilization) <= $::utilization_tolerance} {
        result PASS utilization $detail
    } else {
        result FAIL utilization $detail
    }
}

set figure [utilization_of $block]
if {$figure eq ""} {
    puts stderr "check_floorplan: FAIL $database has no core area"
    exit 1
}
lassign $figure utilization detail
set placed_database [expr {[info exists ::env(PLACED_DATABASE)] ? $::env(PLACED_DATABASE) : ""}]
set later [later_cells $block]

if {![llength $later]} {
    if {$placed_database ne ""} {
        puts "check_floorplan: $database is a placement checkpoint, so PLACED_DATABASE is not read"
    }
    judge_utilization $utilization $detail
} else {
    set placed ""
    if {$placed_database eq ""} {
        result FAIL utilization "$database holds [llength $later] cells added after placement, first [lindex $later 0], and no PLACED_DATABASE is given to judge"
    } elseif {![file readable $placed_database]} {
        result FAIL utilization "cannot read PLACED_DATABASE $placed_database"
    } elseif {[catch {
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $placed_database
        set placed [[$placed_db getChip] getBlock]
    } message]} {
        result FAIL utilization "read_db $placed_database: $message"
    }
    if {$placed ne ""} {
        set placed_later [later_cells $placed]
        set placed_figure [utilization_of $placed]
        set outlines {}
        foreach one [list $block $placed] {
            set box [$one getCoreArea]
            set die_box [$one getDieArea]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
        }
        if {[lindex $outlines 0] ne [lindex $outlines 1]} {
            result FAIL utilization "$placed_database has another die or core, so it is not this layout's placement"
        } elseif {[llength $placed_later]} {
            result FAIL utilization "$placed_database holds [llength $placed_later] cells added after placement, first [lindex $placed_later 0], so it is not a placement checkpoint"
        } elseif {$placed_figure eq ""} {
            result FAIL utilization "$placed_database has no core area"
        } else {
            lassign $placed_figure placed_utilization placed_detail
            judge_utilization $placed_utilization "placed $placed_detail in $placed_database"
            append detail [format ", %+.1f points after placement" [expr {$utilization - $placed_utilization}]]
        }
    }
    result INFO layout_utilization "$detail in $database, not judged"
}

# MACROS
set fifos {}
set tables {}
set others {}
foreach inst $macros {
    switch [[$inst getMaster] getName] \
        $fifo_macro {lappend fifos $inst} \
        $table_macro {lappend tables $inst} \
        default {lappend others [$inst getName]}
}
if {[llength $fifos] == 8 && [llength $tables] == 2 && ![llength $others]} {
    result PASS macro_count "8 hit FIFOs and 2 decode tables"
} else {
    result FAIL macro_count "[llength $fifos] hit FIFOs, [llength $tables] decode tables, others: [join $others {, }]"
}

# Pins down means the macro's signal pins lie on its lower edge as placed, which leaves R0 and MY.
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set up 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] > 1 * $dbu} {
            incr up
        }
    }
    if {$orient ni {R0 MY} || $up} {
        lappend wrong "[$inst getName] $orient ($up signal pins off the lower edge)"
    }
}
if {[llength $wrong]} {
    result FAIL macro_orient [join $wrong {; }]
} else {
    result PASS macro_orient "[llength $macros] macros unrotated with pins down"
}

# KEEP-OUTS
# Rows must stop short of each macro's halo, or a hard blockage must cover the halo. Cells are judged too once
# legalized. Tie cells and global placement may still overlap a macro's edge before that, so the count of
# cells in a halo is only reported for the checkpoints up to gpl.odb.
set halo_dbu [expr {round($settings(macro_halo) * $dbu)}]
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}
proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set keep_outs {}
foreach macro $macros {
    lassign [corners [$macro getBBox]] x0 y0 x1 y1
    lappend keep_outs [list [$macro getName] [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [corners [$blockage getBBox]]
    }
}

set open_rows {}
foreach row [$block getRows] {
    set row_box [corners [$row getBBox]]
    foreach keep_out $keep_outs {
        lassign $keep_out name box
        if {![overlap $row_box $box]} {
            continue
        }
        lassign $row_box rx0 ry0 rx1 ry1
        lassign $box kx0 ky0 kx1 ky1
        set part [list [expr {max($rx0, $kx0)}] [expr {max($ry0, $ky0)}] [expr {min($rx1, $kx1)}] [expr {min($ry1, $ky1)}]]
        set covered 0
        foreach blockage $blockages {
            if {[inside $part $blockage]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend open_rows "[$row getName] at y [um $ry0] under $name"
        }
    }
}
if {[llength $open_rows]} {
    result FAIL halo_rows "[llength $open_rows] rows reach into a $settings(macro_halo) um halo, first: [lindex $open_rows 0]"
} else {
    result PASS halo_rows "no row within $settings(macro_halo) um of a macro"
}

set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set cell [corners [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlap $cell [lindex $keep_out 1]]} {
            lappend intruders "[$inst getName] at [um [lindex $cell 0]] [um [lindex $cell 1]] near [lindex $keep_out 0]"
        }
    }
}
set detail "[llength $intruders] cells within $settings(macro_halo) um of a macro"
if {[llength $intruders]} {
    append detail ", first: [lindex $intruders 0]"
}
if {[file tail $database] in {floorplan.odb scan.odb pdn.odb gpl.odb}} {
    result INFO halo_cells "$detail, not judged before legalization"
} elseif {[llength $intruders]} {
    result FAIL halo_cells $detail
} else {
    result PASS halo_cells $detail
}

# Clearance is the larger of the horizontal and vertical gaps, which is the width of the channel between them.
set narrowest ""
foreach table $tables {
    set table_box [$table getBBox]
    foreach fifo $fifos {
        set box [$fifo getBBox]
        set dx [expr {max(0, max([$box xMin] - [$table_box xMax], [$table_box xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$table_box yMax], [$table_box yMin] - [$box yMax]))}]
        set gap [um [expr {max($dx, $dy)}]]
        if {$narrowest eq "" || $gap < [lindex $narrowest 0]} {
            set narrowest [list $gap [$table getName] [$fifo getName]]
        }
    }
}
if {$settings(table_corridor) < $corridor_um} {
    result FAIL corridor "flow/settings.tcl asks for $settings(table_corridor) um, at least $corridor_um needed"
} elseif {$narrowest eq ""} {
    result FAIL corridor "no table and FIFO pair to measure"
} elseif {[lindex $narrowest 0] < $corridor_um} {
    result FAIL corridor [format "%.1f um between %s and %s, at least %.0f needed" {*}$narrowest $corridor_um]
} else {
    result PASS corridor [format "narrowest %.1f um, between %s and %s" {*}$narrowest]
}

# PINS
proc pin_side {box} {
    set die $::die
    set tolerance [expr {$::dbu}]
    if {[$die yMax] - [$box yMax] <= $tolerance} { return top }
    if {[$box yMin] - [$die yMin] <= $tolerance} { return bottom }
    if {[$box xMin] - [$die xMin] <= $tolerance} { return left }
    if {[$die xMax] - [$box xMax] <= $tolerance} { return right }
    return inside
}

set expected_side {
    drain top time_gray top link_data bottom
    ctrl left clk left rst left scan left test_mode left
}
set misplaced {}
set bad_layers {}
set unplaced {}
array set position {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    set boxes {}
    foreach pin $pins {
        if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        lappend unplaced $name
        continue
    }
    set box [lindex $boxes 0]
    foreach shape $boxes {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $settings(pin_layers)} {
            lappend bad_layers "$name on $layer"
        }
    }
    set side [pin_side $box]
    regexp {^[a-z]+} $name prefix
    set group [expr {[dict exists $expected_side $prefix] ? $prefix : [regsub {\[.*} $name {}]}]
    if {![dict exists $expected_side $group]} {
        lappend misplaced "$name has no expected side"
    } elseif {[dict get $expected_side $group] ne $side} {
        lappend misplaced "$name on $side, expected [dict get $expected_side $group]"
    }
    if {[regexp {^(drain|link_data)\[([0-9]+)\]$} $name -> bus index]} {
        set position($bus,$index) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $unplaced]} {
    result FAIL pins_placed "[llength $unplaced] ports have no placed pin: [join [lrange $unplaced 0 9] {, }]"
} else {
    result PASS pins_placed "[llength [$block getBTerms]] ports placed"
}
if {[llength $misplaced]} {
    result FAIL pin_sides "[llength $misplaced] off their edge: [join [lrange $misplaced 0 9] {; }]"
} else {
    result PASS pin_sides "drain and time_gray on top, link_data at the bottom, the rest on the left"
}
if {[llength $bad_layers]} {
    result FAIL pin_layers "[join [lrange $bad_layers 0 9] {; }]"
} else {
    result PASS pin_layers "every pin on [join $settings(pin_layers) {, }]"
}

# Line order: drain[i] left of drain[i+1]. Link order: every pin of link n left of every pin of link n+1.
set order_errors {}
for {set index 0} {$index < 31} {incr index} {
    set next [expr {$index + 1}]
    if {![info exists position(drain,$index)] || ![info exists position(drain,$next)]} {
        lappend order_errors "drain\[$index\] or drain\[$next\] missing"
    } elseif {$position(drain,$index) >= $position(drain,$next)} {
        lappend order_errors "drain\[$index\] not left of drain\[$next\]"
    }
}
for {set link 0} {$link < 7} {incr link} {
    set right_edge ""
    set left_edge ""
    for {set bit 0} {$bit < 8} {incr bit} {
        set this [expr {8 * $link + $bit}]
        set that [expr {8 * ($link + 1) + $bit}]
        if {![info exists position(link_data,$this)] || ![info exists position(link_data,$that)]} {
            lappend order_errors "link_data\[$this\] or link_data\[$that\] missing"
            continue
        }
        if {$right_edge eq "" || $position(link_data,$this) > $right_edge} {
            set right_edge $position(link_data,$this)
        }
        if {$left_edge eq "" || $position(link_data,$that) < $left_edge} {
            set left_edge $position(link_data,$that)
        }
    }
    if {$right_edge ne "" && $left_edge ne "" && $right_edge >= $left_edge} {
        lappend order_errors "link $link not left of link [expr {$link + 1}]"
    }
}
if {[llength $order_errors]} {
    result FAIL pin_order "[join [lrange $order_errors 0 9] {; }]"
} else {
    result PASS pin_order "drain in line order, link_data in link order, both rising from the left"
}

# LAYERS
if {![llength $settings(signal_layers)]} {
    result FAIL signal_layers "no set_routing_layers -signal in flow/*.tcl"
} else {
    set wrong {}
    foreach entry $settings(signal_layers) {
        lassign $entry path layers
        if {![regexp {^Metal2-Metal[2-5]$} $layers]} {
            lappend wrong "$path: $layers"
        }
    }
    if {[llength $wrong]} {
        result FAIL signal_layers "[join $wrong {; }], expected Metal2 up to at most Metal5"
    } else {
        result PASS signal_layers "flow routes signals on [lindex $settings(signal_layers) 0 1]"
    }
}

set top_metal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} {
                lappend top_metal [$net getName]
                break
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend top_metal [$term getName]
            }
        }
    }
}
if {[llength $top_metal]} {
    result FAIL top_metal "shapes on TopMetal2: [join [lsort -unique $top_metal] {, }]"
} else {
    result PASS top_metal "TopMetal2 is empty"
}

# SCAN CHAINS
proc scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] eq "NULL"}]
}

# Scan inputs and scan output ports that a net reaches, through buffers, inverters and delay cells.
proc chain_targets {net} {
    set targets {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        # A flop that also drives a functional output is not a fork, so only scan outputs end a chain.
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match {scan_out*} [$term getName]]} {
                lappend targets [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend targets [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $targets
}

# Spare flops have their clock and scan pins tied and belong on no chain, so they are counted apart.
set registers 0
set plain_registers 0
set spare_flops 0
foreach inst $cells {
    if {![register $inst]} {
        continue
    }
    if {[string match $settings(spare_prefix)* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr registers
    if {![scan_flop $inst]} {
        incr plain_registers
    }
}

set idle_inputs 0
set lengths {}
set chain_errors {}
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    if {$term eq "NULL"} {
        lappend chain_errors "scan_in\[$index\] missing"
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || ![llength [chain_targets $net]]} {
        incr idle_inputs
        continue
    }
    set length 0
    while 1 {
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            lappend chain_errors "chain $index reaches [llength $targets] scan inputs or ports from net [$net getName]"
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                lappend chain_errors "scan_in\[$index\] ends at $target"
            } else {
                lappend lengths $length
            }
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            lappend chain_errors "chain $index meets $name a second time"
            break
        }
        if {[string match $settings(spare_prefix)* $name]} {
            lappend chain_errors "spare flop $name is on chain $index"
        }
        dict set on_chain $name $index
        incr length
        set output [$target findITerm Q]
        if {[$output getNet] eq "NULL" && [$target findITerm Q_N] ne "NULL"} {
            set output [$target findITerm Q_N]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            lappend chain_errors "chain $index stops at $name, whose Q is open"
            break
        }
    }
}

if {$idle_inputs == $chain_count} {
    result OPEN scan_chains "not stitched: scan_in drives nothing yet ($registers registers, $plain_registers without scan, $spare_flops spare flops apart)"
} elseif {[llength $chain_errors] || [llength $lengths] != $chain_count} {
    result FAIL scan_chains "[llength $lengths] of $chain_count chains complete: [join [lrange $chain_errors 0 9] {; }]"
} else {
    set lengths [lsort -integer $lengths]
    set scanned [dict size $on_chain]
    set detail "$chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops, $scanned of $registers registers, $spare_flops spare flops apart"
    if {$scanned == $registers} {
        result PASS scan_chains $detail
    } else {
        result FAIL scan_chains "$detail: [expr {$registers - $scanned}] registers are on no chain"
    }
}

# SUMMARY
set failed [llength [lsearch -all $results FAIL]]
set passed [llength [lsearch -all $results PASS]]
set open [llength [lsearch -all $results OPEN]]
puts "check_floorplan: $passed passed, $failed failed, $open open"
if {$failed} {
    exit 1
}
