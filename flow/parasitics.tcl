# EXTRACTION
# OpenRCX extracts at the kit's nominal RC. As at sign-off, the slow corner
# is timed with 12% more capacitance and the fast corner with 12% less.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set corner_rc {slow max typ nom fast min}
array set rc_scale {max 1.12 nom 1.00 min 0.88}

# Sum of the first nets' total capacitance in a SPEF file.
proc spef_capacitance {path {nets 2000}} {
    set channel [open $path r]
    set total 0.0
    set count 0
    while {$count < $nets && [gets $channel line] >= 0} {
        if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
            set total [expr {$total + $capacitance}]
            incr count
        }
    }
    close $channel
    if {$count == 0} {
        utl::error FLW 90 "$path holds no net"
    }
    return $total
}

# The database must be written before this, since extraction drops the
# router's patches.
proc write_corner_spefs {out} {
    global rcx_rules rc_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/nom.spef
    # Each adjust_rc scales the extracted values, not the last adjusted ones.
    foreach rc {max min} {
        set factor $rc_scale($rc)
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $out/$rc.spef
    }

    # adjust_rc must have scaled what was written
    set nominal [spef_capacitance $out/nom.spef]
    foreach rc {max min} {
        set ratio [expr {[spef_capacitance $out/$rc.spef] / $nominal}]
        if {abs($ratio - $rc_scale($rc)) > 0.02} {
            utl::error FLW 91 [format "%s.spef has %.3f of the nominal capacitance, not %.2f" $rc $ratio $rc_scale($rc)]
        }
        utl::report [format "%s.spef: %.3f of the nominal capacitance" $rc $ratio]
    }
}

proc read_corner_spefs {out} {
    foreach corner $::corner_names {
        read_spef -corner $corner $out/$::corner_rc($corner).spef
    }
}

# CAPACITANCE LIMITS
# Liberty max_capacitance of every cell output per corner, in farads. An
# output without a limit of its own takes its library's default. A bus keeps
# one limit under its name for all its bits (the SRAM data outputs).
proc read_capacitance_limits {} {
    global cell_lib macro_lib fifo_macro table_macro capacitance_limit
    array unset capacitance_limit
    foreach corner $::corner_names {
        foreach path [list $cell_lib($corner) $macro_lib($fifo_macro,$corner) $macro_lib($table_macro,$corner)] {
            set unit 1e-12
            set default ""
            set cell ""
            set pin ""
            set outputs {}
            set limits [dict create]
            set channel [open $path r]
            while {[gets $channel line] >= 0} {
                if {[regexp {^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> scale name]} {
                    set unit [expr {$scale * [dict get {ff 1e-15 pf 1e-12} [string tolower $name]]}]
                } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                    set default $value
                } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                    set pin ""
                } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)} $line -> group pin]} {
                } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output\M} $line]} {
                    lappend outputs [list $cell $pin]
                } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                    dict set limits $cell $pin $value
                }
            }
            close $channel
            foreach output $outputs {
                lassign $output cell pin
                if {[dict exists $limits $cell $pin]} {
                    set capacitance_limit($corner,$cell,$pin) [expr {[dict get $limits $cell $pin] * $unit}]
                } elseif {$default ne ""} {
                    set capacitance_limit($corner,$cell,$pin) [expr {$default * $unit}]
                }
            }
        }
    }
    if {[array size capacitance_limit] == 0} {
        utl::error FLW 94 "no Liberty capacitance limit was read"
    }
}

# Load of a driver pin over its limit at the corner where that is highest, as
# {ratio corner load limit}, or an empty list for a pin without a limit.
proc capacitance_use {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    regsub {\[.*} [get_property $pin lib_pin_name] {} port
    set worst {}
    foreach corner $::corner_names {
        if {![info exists ::capacitance_limit($corner,$cell,$port)]} {
            continue
        }
        set limit $::capacitance_limit($corner,$cell,$port)
        set load [sta::Net_capacitance $net [sta::find_scene $corner] max]
        set ratio [expr {$load / $limit}]
        if {$worst eq "" || $ratio > [lindex $worst 0]} {
            set worst [list $ratio $corner $load $limit]
        }
    }
    return $worst
}
