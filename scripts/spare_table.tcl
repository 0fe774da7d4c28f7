proc fail {message} {
    puts stderr "spare_table: FAIL $message"
    exit 1
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (DATABASE=final.odb OUT=folder \[RUN=name\] openroad -exit -no_init scripts/spare_table.tcl)"
    }
}
set database $::env(DATABASE)
set out $::env(OUT)
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]

if {[catch {source flow/settings.tcl} message]} {
    fail "flow/settings.tcl: $message"
}
if {![file readable $database]} {
    fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
    fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}] [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
}
proc area_of {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# FIFO CHANNELS
# Each channel runs under its FIFO, from the halo of the FIFO below it (or
# the core's bottom) up to the FIFO, and opens only at the stack's inner
# end, the side towards the middle of the die.
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set fifos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_macro} {
        lappend fifos $inst
    }
}
if {![llength $fifos]} {
    fail "no $fifo_macro in $database"
}
set channel_list {}
foreach inst $fifos {
    if {![regexp {u_fifo\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        fail "no FIFO index in [$inst getName]"
    }
    set box [$inst getBBox]
    set floor [um [$core yMin]]
    foreach other $fifos {
        set below [$other getBBox]
        if {[$below xMin] == [$box xMin] && [$below yMax] < [$box yMin]} {
            set floor [expr {max($floor, [um [$below yMax]] + $macro_halo)}]
        }
    }
    set x0 [expr {[um [$box xMin]] - $macro_halo}]
    set x1 [expr {[um [$box xMax]] + $macro_halo}]
    set y1 [um [$box yMin]]
    set channel_box($index) [list $x0 $floor $x1 $y1]
    set inner [expr {($x0 + $x1) / 2.0 < $middle_x ? $x1 : $x0}]
    set inner_edge($index) [list $inner $floor $y1]
    lappend channel_list $index
}

proc channel_of {x y} {
    foreach index $::channel_list {
        lassign $::channel_box($index) x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
    }
    return ""
}

# INSTANCES
# Function cells are the placed standard cells other than spares, fill,
# decap, antenna diodes and tap or end cells.
set spare_pattern "^[string map {. \\.} $spare_prefix](\[mf\]\\d+)_(?:\\d+_\[a-z0-9_\]+|tie\\d+)\$"
# Buffers, tree cells and diodes that the flow adds after synthesis, by the
# names that its stages give them, so that the synthesized logic is also
# judged alone.
set added_names {^(tree_\d+|(place|fanout|wire|max_cap|max_length|split|rebuffer|buffer|clone|load_slew)\d+|clkbuf_|clkload\d|delaybuf_|sram_clock_\d|clk_ctrl_delay_\d|hold\d+$|(input|output)\d+$|eco\d*_(clock|net|pin)_\d+|ANTENNA)}
set spares {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match $spare_prefix* $name]} {
        if {![regexp $spare_pattern $name -> label]} {
            fail "spare $name does not follow the naming of flow/spares.tcl"
        }
        lappend spares [list $inst $label]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [$master isFiller] || [$master isEndCap]
        || [string match $antenna_diode* [$master getName]] || [string match *fill* [$master getName]]
        || [string match *decap* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    lassign [centre $inst] x y
    set unit ""
    regexp {^\\?(u_[a-z_]+)} $name -> unit
    lappend cells [list $name $x $y [channel_of $x $y] $unit [regexp $added_names $name]]
}
if {![llength $spares]} {
    fail "$database holds no spare cells ($spare_prefix*)"
}
if {![llength $cells]} {
    fail "$database holds no function cells"
}

# CLUSTERS
# A cluster's centre is that of its cells' box, its radius the farthest
# cell centre from it.
set labels {}
set kinds {}
set spare_area 0.0
set spare_flops 0
foreach entry $spares {
    lassign $entry inst label
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        fail "spare [$inst getName] is not placed"
    }
    lassign [centre $inst] x y
    set box [$inst getBBox]
    if {$label ni $labels} {
        lappend labels $label
        set cluster_box($label) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set cluster_cells($label) {}
    }
    lassign $cluster_box($label) x0 y0 x1 y1
    set cluster_box($label) [list [expr {min($x0, [um [$box xMin]])}] [expr {min($y0, [um [$box yMin]])}] \
        [expr {max($x1, [um [$box xMax]])}] [expr {max($y1, [um [$box yMax]])}]]
    lappend cluster_cells($label) [list [$master getName] $x $y [channel_of $x $y]]
    dict lappend kinds [$master getName] $label
    set spare_area [expr {$spare_area + [area_of $master]}]
    if {[$inst findITerm CLK] ne "NULL"} {
        incr spare_flops
    }
}
set labels [lsort -dictionary $labels]
foreach label $labels {
    lassign $cluster_box($label) x0 y0 x1 y1
    set cluster_x($label) [expr {($x0 + $x1) / 2.0}]
    set cluster_y($label) [expr {($y0 + $y1) / 2.0}]
    set radius($label) 0.0
    foreach cell $cluster_cells($label) {
        lassign $cell kind x y channel
        set radius($label) [expr {max($radius($label), hypot($x - $cluster_x($label), $y - $cluster_y($label)))}]
        lappend members($label,$kind) $x $y $channel
    }
}

# BANDS
# A logic-area cluster belongs to the unit with the most cells within
# 150 um of its centre; a channel cluster to its FIFO channel.
set band_reach 150
foreach label $labels {
    if {[regexp {^f(\d+)$} $label -> index]} {
        set band($label) "FIFO channel $index"
        continue
    }
    set near [dict create]
    foreach cell $cells {
        lassign $cell name x y channel unit
        if {$unit eq "" || abs($x - $cluster_x($label)) > $band_reach || abs($y - $cluster_y($label)) > $band_reach} {
            continue
        }
        if {hypot($x - $cluster_x($label), $y - $cluster_y($label)) <= $band_reach} {
            dict incr near $unit
        }
    }
    set band($label) "no unit within $band_reach um"
    set most 0
    foreach unit [lsort [dict keys $near]] {
        if {[dict get $near $unit] > $most} {
            set most [dict get $near $unit]
            set band($label) $unit
        }
    }
}

# DISTANCES
# The way out of a channel is its inner edge. The point of the edge where
# a path leaves is where the straight line to the target crosses it, with
# the target mirrored when it lies on the same side, held to the edge's
# ends.
proc exit_point {x y channel tx ty} {
    lassign $::inner_edge($channel) edge low high
    if {($x - $edge) * ($tx - $edge) > 0} {
        set tx [expr {2 * $edge - $tx}]
    }
    set crossing [expr {$tx == $x ? $y : $y + ($ty - $y) * ($edge - $x) / ($tx - $x)}]
    list $edge [expr {min(max($crossing, $low), $high)}]
}

# Centre to centre, through the inner end of each channel that one end lies
# in and the other does not. Between two channels the two exits are found
# in turns.
proc path {x y channel sx sy spare_channel} {
    if {$channel eq $spare_channel} {
        return [expr {hypot($sx - $x, $sy - $y)}]
    }
    if {$channel eq ""} {
        lassign [exit_point $sx $sy $spare_channel $x $y] ex ey
        return [expr {hypot($ex - $x, $ey - $y) + hypot($sx - $ex, $sy - $ey)}]
    }
    if {$spare_channel eq ""} {
        lassign [exit_point $x $y $channel $sx $sy] ex ey
        return [expr {hypot($ex - $x, $ey - $y) + hypot($sx - $ex, $sy - $ey)}]
    }
    lassign [exit_point $x $y $channel $sx $sy] ax ay
    for {set turn 0} {$turn < 4} {incr turn} {
        lassign [exit_point $sx $sy $spare_channel $ax $ay] bx by
        lassign [exit_point $x $y $channel $bx $by] ax ay
    }
    expr {hypot($ax - $x, $ay - $y) + hypot($bx - $ax, $by - $ay) + hypot($sx - $bx, $sy - $by)}
}

# Clusters are visited nearest first, and a search ends at a cluster that
# cannot hold a nearer spare even in a straight line.
set kind_names [lsort [dict keys $kinds]]
foreach kind $kind_names {
    foreach side {outside inside logic} {
        set farthest($kind,$side) {-1.0 ""}
    }
}
set inside_cells 0
set logic_cells 0
foreach cell $cells {
    lassign $cell name x y channel unit added
    if {$channel eq "" && !$added} {
        incr logic_cells
    }
    set side [expr {$channel eq "" ? "outside" : "inside"}]
    if {$side eq "inside"} {
        incr inside_cells
    }
    set order {}
    foreach label $labels {
        lappend order [list [expr {hypot($x - $cluster_x($label), $y - $cluster_y($label)) - $radius($label)}] $label]
    }
    set order [lsort -real -index 0 $order]
    foreach kind $kind_names {
        set best 1e30
        foreach entry $order {
            lassign $entry bound label
            if {$bound >= $best} {
                break
            }
            if {![info exists members($label,$kind)]} {
                continue
            }
            foreach {sx sy spare_channel} $members($label,$kind) {
                set best [expr {min($best, [path $x $y $channel $sx $sy $spare_channel])}]
            }
        }
        if {$best >= 1e30} {
            fail "no way from $name to a spare $kind"
        }
        if {$best > [lindex $farthest($kind,$side) 0]} {
            set farthest($kind,$side) [list $best $name]
        }
        if {$side eq "outside" && !$added && $best > [lindex $farthest($kind,logic) 0]} {
            set farthest($kind,logic) [list $best $name]
        }
    }
}
if {!$logic_cells} {
    fail "no synthesized cell lies outside the FIFO channels, so their distances cannot be taken"
}
if {!$inside_cells} {
    fail "no function cell lies in a FIFO channel, so the distances there cannot be taken"
}

# PICTURE
file mkdir $out
set layout_path [file join $out spares_layout.txt]
set picture_path [file join $out spares.png]
set channel_file [open $layout_path w]
puts $channel_file [format "die %.2f %.2f %.2f %.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $channel_file [format "core %.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $channel_file [format "macro %.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach index $channel_list {
    puts $channel_file [format "channel %.2f %.2f %.2f %.2f" {*}$channel_box($index)]
}
foreach cell $cells {
    puts $channel_file [format "cell %.2f %.2f" [lindex $cell 1] [lindex $cell 2]]
}
foreach label $labels {
    puts $channel_file [format "cluster %s %.2f %.2f %.2f %.2f" $label {*}$cluster_box($label)]
}
close $channel_file
if {[catch {exec python3 scripts/spare_picture.py $layout_path $picture_path} message]} {
    fail "scripts/spare_picture.py: $message"
}

# TABLES
proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set index 0
        set text {}
        foreach value $row {
            lappend text [format "%-*s" [lindex $widths $index] $value]
            incr index
        }
        lappend lines [string trimright [join $text " "]]
    }
    lappend lines $rule ""
    return $lines
}

# REPORT
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set main_clusters [llength [lsearch -all -regexp $labels {^m}]]
set channel_clusters [llength [lsearch -all -regexp $labels {^f}]]
set source "``$database``"
if {$run ne ""} {
    append source " of run $run"
}

set lines [list "Spare cells" "===========" ""]
lappend lines "Generated by ``scripts/spare_table.tcl`` from $source. Positions are in um, a cell's lower left corner as placed." ""
lappend lines ".. image:: spares.png" ""
lappend lines "The picture shows the logic-area clusters in red and the FIFO channel clusters in orange, over the function's cells in grey, the SRAMs in blue and the FIFO channels in yellow." ""

lappend lines "Summary" "-------" ""
lappend lines {*}[table {item value} [list \
    [list "clusters in the logic area" $main_clusters] \
    [list "clusters in FIFO channels" $channel_clusters] \
    [list "spare cells, tie cells included" [llength $spares]] \
    [list "spare flops" $spare_flops] \
    [list "spare area" [format "%.1f um2" $spare_area]] \
    [list "share of the core area" [format "%.3f points of utilization" [expr {100.0 * $spare_area / $core_area}]]] \
    [list "function cells" [llength $cells]]]]

set rows {}
foreach kind $kind_names {
    set master [[ord::get_db] findMaster $kind]
    set count [llength [dict get $kinds $kind]]
    lappend rows [list $kind $count [format "%.1f" [expr {$count * [area_of $master]}]]]
}
lappend lines "Spare cells by type" "-------------------" ""
lappend lines {*}[table {cell count "area um2"} $rows]

set cluster_count [dict create]
foreach label $labels {
    dict incr cluster_count [expr {[string match f* $label] ? "FIFO channels" : $band($label)}]
}
set cell_count [dict create]
foreach cell $cells {
    lassign $cell name x y channel unit
    if {$channel ne ""} {
        dict incr cell_count "FIFO channels"
    } elseif {$unit ne ""} {
        dict incr cell_count $unit
    } else {
        dict incr cell_count "no unit"
    }
}
set rows {}
foreach name [lsort -unique [concat [dict keys $cell_count] [dict keys $cluster_count]]] {
    set clusters [expr {[dict exists $cluster_count $name] ? [dict get $cluster_count $name] : 0}]
    set count [expr {[dict exists $cell_count $name] ? [dict get $cell_count $name] : 0}]
    lappend rows [list $name $clusters [format "%.1f%%" [expr {100.0 * $clusters / [llength $labels]}]] $count \
        [format "%.1f%%" [expr {100.0 * $count / [llength $cells]}]]]
}
lappend lines "Clusters by band" "----------------" ""
lappend lines "A logic-area cluster's band is the unit (the first ``u_*`` of an instance name) with the most cells within $band_reach um of the cluster's centre; the framers are part of ``u_xbar``. Function cells are counted by unit outside the FIFO channels and as FIFO channels inside them; \"no unit\" holds the top level's own cells and the flow's buffers." ""
lappend lines {*}[table {band clusters share "function cells" share} $rows]

set rows {}
foreach kind $kind_names {
    lassign $farthest($kind,outside) outside_distance outside_cell
    lassign $farthest($kind,inside) inside_distance inside_cell
    lassign $farthest($kind,logic) logic_distance logic_cell
    lappend rows [list $kind [llength [dict get $kinds $kind]] [format "%.1f" $outside_distance] "``$outside_cell``" \
        [format "%.1f" $logic_distance] "``$logic_cell``" [format "%.1f" $inside_distance] "``$inside_cell``"]
}
lappend lines "Farthest function cell from a spare" "-----------------------------------" ""
lappend lines "For each type among the spares, the largest distance in um from a function cell to the nearest spare of that type, centre to centre, with the cell where it occurs: over the [expr {[llength $cells] - $inside_cells}] cells outside the FIFO channels, over the $logic_cells of them that synthesis made (leaving out the buffers, trees and diodes that the flow adds by name), and over the $inside_cells cells inside the channels. A path between a channel and the rest of the die is counted through the channel's inner end." ""
lappend lines {*}[table {type spares "outside um" "outside, at" "synthesized um" "synthesized, at" "inside um" "inside, at"} $rows]

set rows {}
foreach entry [lsort -dictionary -index 0 [lmap entry $spares {list [[lindex $entry 0] getName] {*}$entry}]] {
    lassign $entry name inst label
    lassign [$inst getLocation] x y
    lappend rows [list "``$name``" [[$inst getMaster] getName] [format "%.2f" [um $x]] [format "%.2f" [um $y]] $label $band($label)]
}
lappend lines "Every spare" "-----------" ""
lappend lines {*}[table {instance cell x y cluster band} $rows]

set rst_path [file join $out spares.rst]
if {[catch {
    set channel_file [open $rst_path w]
    puts -nonewline $channel_file [join $lines \n]
    close $channel_file
} message]} {
    fail "cannot write $rst_path: $message"
}
puts [format "spare_table: %s, %d clusters in the logic area and %d in FIFO channels, %d spare cells, %d flops, %.1f um2 (%.3f points)" \
    $database $main_clusters $channel_clusters [llength $spares] $spare_flops $spare_area [expr {100.0 * $spare_area / $core_area}]]
foreach kind $kind_names {
    puts [format "spare_table: %-18s farthest %7.1f um outside the channels (%7.1f um synthesized), %7.1f um inside" $kind \
        [lindex $farthest($kind,outside) 0] [lindex $farthest($kind,logic) 0] [lindex $farthest($kind,inside) 0]]
}
puts "spare_table: wrote $rst_path and $picture_path"
