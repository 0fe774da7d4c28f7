set build $::env(BUILD)
set_thread_count $thread_count

# Slow corner first, so that reports and repairs without -corner use it.
proc read_kit {} {
    global tech_lef cell_lef fifo_macro table_macro macro_lef macro_lib cell_lib corner_names
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef($fifo_macro)
    read_lef $macro_lef($table_macro)
    define_corners {*}$corner_names
    foreach corner $corner_names {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $macro_lib($fifo_macro,$corner)
        read_liberty -corner $corner $macro_lib($table_macro,$corner)
    }
}

# Any warning while the SDC is read (an object that matches nothing, mostly)
# stops the flow, because it would leave paths without their constraint.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
        utl::error FLW 2 "reading $sdc: $warning"
    }
}

# Repairs, the tree and fill may only add cells of the approved list.
proc apply_cell_list {} {
    set channel [open $::build/cells/dont_use.txt r]
    foreach cell [split [string trim [read $channel]] \n] {
        set_dont_use [get_lib_cells */$cell]
    }
    close $channel
}

proc load_checkpoint {path} {
    read_kit
    read_db $path
    read_constraints $::env(SDC)
    apply_cell_list
}

# Wire parasitics before extraction come from the kit's own RC fit per layer,
# read from its LibreLane configuration.
proc set_kit_rc {} {
    set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl r]
    set text [read $channel]
    close $channel
    set found 0
    foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^dict set ::env\(LAYERS_RC\) "\*" (\S+) res (\S+)\ndict set ::env\(LAYERS_RC\) "\*" \1 cap (\S+)$} $text] {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        incr found
    }
    foreach {line via resistance} [regexp -all -inline -line {^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)$} $text] {
        if {$via ne "Cont"} {
            set_layer_rc -via $via -resistance $resistance
        }
    }
    if {$found < 5} {
        utl::error FLW 3 "the kit's layer RC table was not found"
    }
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -clock -layers {Metal4 Metal5}
}

# The clock port that a net reaches back through buffers, and through clock
# gates unless through_gates is 0.
proc clock_port {net {through_gates 1}} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input ne "NULL" && !$through_gates} {
            return ""
        }
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

proc macro_instances {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# Macros must lie inside the core, unrotated, on the manufacturing grid,
# clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        if {![$inst isFixed]} {
            utl::warn FLW 10 "$name is not fixed"
            incr errors
        }
        if {[$inst getOrient] ne "R0"} {
            utl::warn FLW 11 "$name is turned to [$inst getOrient]"
            incr errors
        }
        if {$x % $grid != 0 || $y % $grid != 0} {
            utl::warn FLW 12 "$name lies off the manufacturing grid"
            incr errors
        }
        if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 13 "$name lies outside the core"
            incr errors
        }
        foreach other $macros {
            if {$other eq $inst} {
                break
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::warn FLW 14 "$name overlaps [$other getName]"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        utl::error FLW 15 "$errors illegal macro placements"
    }
    return [llength $macros]
}

# Every supply pin of every macro must meet a via of its own net on the
# pin's layer. The grid
# checker takes the SRAMs' VDD! and VDDARRAY! for one pin, so it can miss one.
proc check_macro_supply {} {
    set block [ord::get_db_block]
    set vias {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                lappend vias [list [$net getName] $bottom [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] origin_x origin_y
        set outline [$inst getBBox]
        set nearby {}
        foreach via $vias {
            lassign $via via_net via_layer vx0 vy0 vx1 vy1
            if {$vx0 < [$outline xMax] && [$outline xMin] < $vx1 && $vy0 < [$outline yMax] && [$outline yMin] < $vy1} {
                lappend nearby $via
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin_name [[$iterm getMTerm] getName]
            if {$net eq "NULL"} {
                utl::warn FLW 42 "[$inst getName]/$pin_name has no supply net"
                incr errors
                continue
            }
            set touched 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    set x0 [expr {$origin_x + [$box xMin]}]
                    set y0 [expr {$origin_y + [$box yMin]}]
                    set x1 [expr {$origin_x + [$box xMax]}]
                    set y1 [expr {$origin_y + [$box yMax]}]
                    foreach via $nearby {
                        lassign $via via_net via_layer vx0 vy0 vx1 vy1
                        if {$via_net eq [$net getName] && $via_layer eq $layer && $vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
                            set touched 1
                            break
                        }
                    }
                    if {$touched} {
                        break
                    }
                }
                if {$touched} {
                    break
                }
            }
            if {!$touched} {
                utl::warn FLW 43 "[$inst getName]/$pin_name meets no via of [$net getName]"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        utl::error FLW 44 "$errors macro supply pins are not connected to the grid"
    }
}

# The timer lists endpoints with no clocked check. One that a set_max_delay
# bounds (an asynchronous reset into its synchronizer) is constrained all the
# same; any other stops the flow.
proc check_endpoints {} {
    set unconstrained 0
    set bounded 0
    foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach name [lrange $error 1 end] {
            set ends [find_timing_paths -to [get_pins $name] -path_delay max]
            if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
                utl::warn FLW 4 "unconstrained endpoint $name"
                incr unconstrained
            } else {
                incr bounded
            }
        }
    }
    if {$unconstrained > 0} {
        utl::error FLW 5 "$unconstrained endpoints without a constraint"
    }
    utl::report "endpoints bounded by a path delay only: $bounded"
}

# FANOUT TREES
proc pin_slew {inst pin} {
    set object [get_pins [$inst getName]/$pin]
    expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [pin_slew [$iterm getInst] [[$iterm getMTerm] getName]])}]
        }
    }
    return $worst
}

# Each buffer over the slew goal takes the next size up, one step a pass,
# since its larger input loads the level above.
proc size_tree_buffers {buffers} {
    set swaps 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set larger {}
        foreach cell $buffers {
            set size [lsearch $::tree_buffers [[$cell getMaster] getName]]
            if {$size < [llength $::tree_buffers] - 1 && [load_slew [[$cell findITerm X] getNet]] > $::tree_max_slew} {
                lappend larger [list $cell [lindex $::tree_buffers $size+1]]
            }
        }
        if {![llength $larger]} {
            break
        }
        foreach entry $larger {
            lassign $entry cell master
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        # A swap drops the parasitics of the cell's nets.
        estimate_parasitics -placement
        incr swaps [llength $larger]
    }
    return $swaps
}
