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
