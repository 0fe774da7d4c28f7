set database $::env(SCAN_DB)
set out $::env(SCAN_DIR)
set chain_count 8
set flow [interp create]
set spare_prefix [$flow eval {source flow/settings.tcl; set spare_prefix}]

read_db $database
set block [ord::get_db_block]

# NETLIST
# Verilog gives nets and instances one name space, and some of the flow's clock delay cells share
# their output net's name, which Verilator refuses. Those cells are renamed in this copy only.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}
write_verilog $out/coyote_rdo_scan.v

# CHAIN TRACE
# Each chain is followed from its scan_in port through buffers and hold delay cells, flop by flop
# from SCD to Q, to its scan_out port.
proc buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}
}

proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop [$inst getName]]
            } elseif {[buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# The clock port that a flop's clock comes from, through buffers and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return "none"
}

# Spare flops have their scan pins tied and are counted apart.
set flop_total 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_flops
    } else {
        incr flop_total
    }
}

set errors 0
set traced_flops 0
set channel [open $out/traced.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        puts "no port scan_in\[$index\]"
        incr errors
        continue
    }
    set net [$port getNet]
    set names {}
    set end ""
    while {[llength $names] <= $flop_total} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "chain $index, after [llength $names] flops: [llength $loads] scan loads ($loads)"
            incr errors
            break
        }
        lassign [lindex $loads 0] kind name
        if {$kind eq "port"} {
            set end $name
            break
        }
        lappend names $name
        set net [[[$block findInst $name] findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "chain $index does not end on scan_out\[$index\] (ends on '$end')"
        incr errors
    }
    incr traced_flops [llength $names]

    # clock domains
    set domains {}
    foreach name $names {
        set domain [clock_source [$block findInst $name]]
        if {[lindex $domains end] ne $domain} {
            lappend domains $domain
        }
    }
    foreach name [lsearch -all -inline -glob $names $spare_prefix*] {
        puts "chain $index holds the spare flop $name"
        incr errors
    }
    set last [lindex $names end]
    puts "chain $index: [llength $names] flops, clock domains in order: $domains, last flop $last"
    if {[regexp {^u_c\w*_reset/chain_[abc]\\\[0\\\]} $last]} {
        puts "chain $index ends on a reset synchronizer's first stage ($last)"
        incr errors
    }

    puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] [llength $names]"
    foreach name $names {
        puts $channel $name
    }
    puts $channel ""
}
close $channel

puts "spare flops: $spare_flops, not counted as scan flops"
if {$traced_flops != $flop_total} {
    puts "$traced_flops of $flop_total scan flops lie on a chain"
    incr errors
}
if {$errors > 0} {
    puts "$errors chain trace errors"
    exit 1
}
