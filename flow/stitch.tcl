source flow/settings.tcl
source flow/common.tcl

set out $build/stitch
file mkdir $out

load_checkpoint $build/place/place.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# CLOCK DOMAINS
# Spare flops (the prefix $spare_prefix, flow/spares.tcl) have their clock
# and scan pins tied and stay out of the chains; they are counted apart.
set flops(clk_core) {}
set flops(clk_ctrl) {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($port)]} {
        utl::error FLW 60 "[$inst getName] is clocked from '$port', not a clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops($port) [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set flop_count [expr {[llength $flops(clk_core)] + [llength $flops(clk_ctrl)]}]
utl::report "scan flops: [llength $flops(clk_core)] on clk_core, [llength $flops(clk_ctrl)] on clk_ctrl, $spare_flops spare flops left out"

# ORDER BY LOCATION
# Flops are taken in horizontal bands from the top down, left to right in
# one band and right to left in the next, so that each link is short.
set band_height 30.24                ;# eight rows

proc serpentine {entries} {
    set banded {}
    foreach entry $entries {
        lassign $entry name x y
        set band [expr {int(($::die_height - $y) / $::band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend banded [list $band $key $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $entry 2}
}

# CHAINS
# Core flops are split into eight strips by x, one chain each, of equal
# length. The clk_ctrl flops form one segment at the start of chain 0, the
# leftmost, so that chain changes domain once, at its link into the core
# flops, which is hold-fixed with the rest.
set chain_count 8
set core_sorted [lsort -real -index 1 $flops(clk_core)]
set first 0
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
    set chain($index) {}
    if {$index == 0} {
        set chain($index) [serpentine $flops(clk_ctrl)]
        set length [expr {$length - [llength $flops(clk_ctrl)]}]
    }
    set last [expr {$first + $length - 1}]
    lappend chain($index) {*}[serpentine [lrange $core_sorted $first $last]]
    set first [expr {$last + 1}]
}

# No chain may end on a reset synchronizer stage, because its first stage
# can go metastable in operation and would then drive scan_out.
proc synchronizer {name} {
    string match {u_c*_reset/chain_*} $name
}

for {set index 0} {$index < $chain_count} {incr index} {
    set names $chain($index)
    set end [expr {[llength $names] - 1}]
    while {[synchronizer [lindex $names $end]]} {
        incr end -1
    }
    set chain($index) [concat [lreplace $names $end $end] [list [lindex $names $end]]]
}

# STITCH
# scan_in feeds the first flop's SCD, each Q the next SCD, and the last Q
# replaces the tie cell on scan_out.
proc stitch {index names} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $names {
        set inst [$block findInst $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

set channel [open $out/chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    stitch $index $chain($index)
    puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain($index)]"
    foreach name $chain($index) {
        puts $channel $name
    }
    puts $channel ""
}
close $channel

# PORT BUFFERS
# Every switching port gets a buffer of its own. The case analysis on
# scan_en and test_mode is lifted for this, as buffer_ports skips held
# inputs, and for the repair that sizes the new buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend lengths [llength $chain($index)]
}
set wire 0.0
set longest 0.0
foreach index [array names chain] {
    set names $chain($index)
    for {set position 1} {$position < [llength $names]} {incr position} {
        lassign [[$block findInst [lindex $names $position-1]] getLocation] x0 y0
        lassign [[$block findInst [lindex $names $position]] getLocation] x1 y1
        set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set wire [expr {$wire + $length}]
        set longest [expr {max($longest, $length)}]
    }
}
set channel [open $out/stitch.rpt w]
puts $channel "chains $chain_count, lengths [join $lengths { }]"
puts $channel "clk_ctrl segment [llength $flops(clk_ctrl)] flops at the start of chain 0"
puts $channel "spare flops left out of the chains $spare_flops"
puts $channel [format "links %.0f um in all, longest %.0f um" $wire $longest]
puts $channel [format "setup WNS, slow     %.3f ns" [sta::worst_slack -max -corner slow]]
close $channel
puts [exec cat $out/stitch.rpt]

write_db $out/stitch.odb
