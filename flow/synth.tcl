yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set out $build/synth
file mkdir $out

proc read_list {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# Yosys prints a selection but does not return it, so it goes through a file.
proc selected {args} {
    tee -q -o $::out/selection.txt select {*}$args
    return [read_list $::out/selection.txt]
}

set dont_use {}
foreach cell [read_list $build/cells/dont_use.txt] {
    lappend dont_use -dont_use $cell
}

# LIBRARIES
read_liberty -lib $cell_lib(slow)
read_liberty -lib $macro_lib($fifo_macro,slow)
read_liberty -lib $macro_lib($table_macro,slow)

# ELABORATION
# Every instance becomes a module of its own, named after its path, so units
# can be mapped and counted one by one. SKID_DEPTH comes from the RTL, and
# only a trial of another depth sets it from make.
set parameters {}
if {[info exists ::env(SKID_DEPTH)] && $::env(SKID_DEPTH) ne ""} {
    set parameters [list -G SKID_DEPTH=$::env(SKID_DEPTH)]
}
read_slang --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# KEPT MODULES AND UNITS
foreach module $kept_modules {
    setattr -mod -set keep_hierarchy 1 $module$*
}
set kept [selected -list-mod A:keep_hierarchy]
set units {}
foreach module [selected -list-mod $top/c:* %M] {
    if {$module ni $kept} {
        lappend units $module
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# GENERIC SYNTHESIS
# Constants and unused outputs cross module boundaries (-hieropt), which is
# safe because every instance has a module of its own. Flops in kept modules
# are marked keep as soon as they exist, or the synchronizer chains, which
# share their input, would be merged into one.
yosys proc
foreach module $kept {
    setattr -set keep 1 "$module/t:\$*dff*"
}
synth -top $top -flatten -hieropt -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
setundef -zero

# FLIP-FLOPS
# Flops are named after the registers they drive, to help the equivalence check.
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt

# LOGIC
# ABC's functional reduction (fraig, dch, rewriting) would find the three voters
# of a triplicated register equal and merge them, so kept modules are mapped by
# structural mapping alone, and nothing merges cells in them afterwards.
foreach unit [concat $top $units] {
    abc -liberty $cell_lib(slow) -D $clock_period_ps {*}$dont_use $unit
}
abc -liberty $cell_lib(slow) -script {+strash;map} {*}$dont_use {*}$kept
opt_clean -purge

# TRIPLICATION CHECK
# Every kept register must still hold three copies of each bit, and no cell
# that reads two copies may load two copies, as a merged voter would. Every
# synchronizer must keep three chains of equal length.
foreach module $kept {
    set flops "$module/t:sg13g2_*df*"
    set cells "$module/t:*"
    if {[string match tmr_register$* $module]} {
        set groups {copy_a copy_b copy_c}
    } else {
        set groups {chain_a chain_b chain_c}
    }
    set counts {}
    foreach group $groups {
        set group_flops "$module/c:$group* $flops %i"
        lappend counts [llength [selected -list {*}$group_flops]]
        set loads($group) "$group_flops %ci1:+\[D\] %ci*:-\[D,CLK,RESET_B\] $cells %i $flops %d"
        set reads($group) "$group_flops %co1 %co*:-\[Q,Q_N\] $cells %i $flops %d"
    }
    set merged 0
    if {[string match tmr_register$* $module]} {
        set loading_two "$loads(copy_a) $loads(copy_b) %i $loads(copy_b) $loads(copy_c) %i $loads(copy_a) $loads(copy_c) %i %u %u"
        set reading_two "$reads(copy_a) $reads(copy_b) %i $reads(copy_b) $reads(copy_c) %i $reads(copy_a) $reads(copy_c) %i %u %u"
        set merged [llength [selected -list {*}$loading_two {*}$reading_two %i]]
    }
    if {[lindex $counts 0] == 0 || [llength [lsort -unique $counts]] != 1 || $merged != 0} {
        error "synth: $module lost a copy or voter (flops per copy: $counts, shared voter cells: $merged)"
    }
}
puts "synth: [llength $kept] kept modules checked"

# TIE CELLS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# CELLS BY UNIT
# A module's name holds the path of its instance, so each count is charged
# to the first instance on the path that is a unit (u_*), or to the top.
foreach module [selected -list-mod *] {
    set path [regsub "^\[^\$\]*\\\$$top\\.?" $module {}]
    if {$module eq $top} {
        set unit top
        set instance top
    } elseif {![regexp {^(.*?(?:^|\.)(u_[A-Za-z0-9_]+?)(?:_\d+)?(?:\[\d+\])?)(?:\.|$)} $path -> instance unit]} {
        set unit $path
        set instance $path
    }
    set cells [llength [selected -list $module/t:sg13g2_* $module/t:RM_* %u]]
    set flops [llength [selected -list $module/t:sg13g2_*df*]]
    dict incr cell_count $unit $cells
    dict incr flop_count $unit $flops
    dict set instances $unit $instance 1
}
set channel [open $out/cells_by_unit.txt w]
puts $channel [format "%-14s %9s %8s %8s" unit instances cells flops]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $cell_count]] {
    set cells [dict get $cell_count $unit]
    set flops [dict get $flop_count $unit]
    puts $channel [format "%-14s %9d %8d %8d" $unit [dict size [dict get $instances $unit]] $cells $flops]
    incr total_cells $cells
    incr total_flops $flops
}
puts $channel [format "%-14s %9s %8d %8d" total {} $total_cells $total_flops]
close $channel

# FLATTEN UNITS
# Private names are made public first, so that flattening prefixes them with
# the unit's path and the netlist keeps it.
foreach unit $units {
    yosys rename -enumerate "$unit/c:\$*" "$unit/w:\$*" %u
}
setattr -mod -unset keep_hierarchy {*}$units
flatten $top
hierarchy -top $top
opt_clean -purge
splitnets
opt_clean -purge

# CHECKS
check -assert -mapped
foreach cell [read_list $build/cells/dont_use.txt] {
    select -assert-none t:$cell
}

# OUTPUT
tee -q -o $out/stat.txt stat -liberty $cell_lib(slow) -liberty $macro_lib($fifo_macro,slow) -liberty $macro_lib($table_macro,slow) -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
file delete $out/selection.txt
