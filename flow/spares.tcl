# SPARE CELLS
# Procedures that the global placement stage uses to put spare-cell clusters
# into the layout for later metal-only fixes. Every spare and its tie cells
# carry the prefix $spare_prefix, have their inputs on tie cells and their
# outputs open, and are fixed and untouchable, so that no later stage moves,
# sizes, buffers or removes them. A cluster's name is its prefix and a label
# (m for the logic area, f and the FIFO's index for a FIFO channel), and each
# cell's name adds its place in the cluster and its cell type:
# spare_m07_03_nand2_1, with tie cells spare_m07_tie0 on nets spare_m07_tie0_net.

# Boxes, in database units, that no spare may overlap: the macros with their
# halo, the hard placement blockages and the fixed cells (the FIFO capture
# registers and the spares placed so far).
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $::macro_halo]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    return ""
}

# The cells of a cluster in rows: the largest first, each into the row that
# is shortest so far. Returns the rows, each a list of masters, and the width
# of the longest in database units.
proc spare_rows {masters rows} {
    set sized {}
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 70 "spare cell $name is not in the library"
        }
        lappend sized [list $name [$master getWidth]]
    }
    for {set row 0} {$row < $rows} {incr row} {
        set content($row) {}
        set width($row) 0
    }
    foreach entry [lsort -integer -decreasing -index 1 $sized] {
        lassign $entry name cell_width
        set shortest 0
        for {set row 1} {$row < $rows} {incr row} {
            if {$width($row) < $width($shortest)} {
                set shortest $row
            }
        }
        lappend content($shortest) $name
        incr width($shortest) $cell_width
    }
    set longest 0
    set result {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend result $content($row)
        set longest [expr {max($longest, $width($row))}]
    }
    return [list $result $longest]
}

# Whether the box x0 y0 x1 y1 lies in the core, on rows, clear of every
# obstacle by a gap of one site at the sides.
proc spare_box_free {x0 y0 x1 y1 obstacles} {
    set core [[ord::get_db_block] getCoreArea]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    set gap [ord::microns_to_dbu 0.48]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 - $gap < $bx1 && $bx0 < $x1 + $gap && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Puts a cluster of the given masters, with its tie cells, in $rows rows
# around the point x y (um), at the free place nearest to it within $reach um.
# With a row given, the cluster's lowest row is that one and only x moves.
# Returns the cluster's instances, tie cells last.
proc spare_cluster {label masters rows x y reach {first_row ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix $::spare_prefix$label

    # Inputs, and so tie cells, of the cluster.
    set inputs 0
    foreach name $masters {
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
    }
    set tie_master [lindex $::tie_low 0]
    set tie_port [lindex $::tie_low 1]
    set tie_count [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    set all $masters
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        lappend all $tie_master
    }
    lassign [spare_rows $all $rows] row_content width

    # The nearest free place, rows and sites counted from the core's corner.
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu 0.48]
    set row_height [ord::microns_to_dbu 3.78]
    set height [expr {$rows * $row_height}]
    set want_x [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set want_y [expr {[ord::microns_to_dbu $y] - $height / 2}]
    set base_x [expr {[$core xMin] + round(double($want_x - [$core xMin]) / $site) * $site}]
    if {$first_row ne ""} {
        set base_y $first_row
        set row_steps 0
    } else {
        set base_y [expr {[$core yMin] + round(double($want_y - [$core yMin]) / $row_height) * $row_height}]
        set row_steps [expr {int([ord::microns_to_dbu $reach] / $row_height)}]
    }
    set site_step [expr {10 * $site}]
    set site_steps [expr {int([ord::microns_to_dbu $reach] / $site_step)}]
    set tries {}
    for {set i -$site_steps} {$i <= $site_steps} {incr i} {
        for {set j -$row_steps} {$j <= $row_steps} {incr j} {
            set dx [expr {$i * $site_step}]
            set dy [expr {$j * $row_height}]
            lappend tries [list [expr {hypot($dx, $dy)}] $dx $dy]
        }
    }
    set obstacles [spare_obstacles]
    set place ""
    foreach try [lsort -real -index 0 $tries] {
        lassign $try distance dx dy
        set x0 [expr {$base_x + $dx}]
        set y0 [expr {$base_y + $dy}]
        if {[spare_box_free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $obstacles]} {
            set place [list $x0 $y0]
            break
        }
    }
    if {$place eq ""} {
        utl::error FLW 71 "no free place for spare cluster $label within $reach um of $x $y"
    }
    lassign $place x0 y0

    # Instances, row by row from the left.
    set cells {}
    set ties {}
    set index 0
    set tie_index 0
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$y0 + $row * $row_height}]
        set orient [spare_row_orient $row_y]
        if {$orient eq ""} {
            utl::error FLW 72 "no row at [ord::dbu_to_microns $row_y] um for spare cluster $label"
        }
        set cell_x $x0
        foreach name [lindex $row_content $row] {
            set master [$db findMaster $name]
            if {$name eq $tie_master} {
                set inst [odb::dbInst_create $block $master ${prefix}_tie$tie_index]
                incr tie_index
                lappend ties $inst
            } else {
                set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix $index [string map {sg13g2_ {}} $name]]]
                incr index
                lappend cells $inst
            }
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
        }
    }

    # Every input on a tie cell, up to $spare_tie_loads on each.
    set loads 0
    set tie_index 0
    set tie_net ""
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$tie_net eq "" || $loads == $::spare_tie_loads} {
                set tie [lindex $ties $tie_index]
                set tie_net [odb::dbNet_create $block [$tie getName]_net]
                [$tie findITerm $tie_port] connect $tie_net
                incr tie_index
                set loads 0
            }
            $iterm connect $tie_net
            incr loads
        }
    }

    # Supplies are joined here, since global_connect passes over dont_touch
    # cells, and a dont_touch cell takes no new connection.
    set power [$block findNet VDD]
    set ground [$block findNet VSS]
    foreach inst [concat $cells $ties] {
        foreach iterm [$inst getITerms] {
            switch [$iterm getSigType] {
                POWER {$iterm connect $power}
                GROUND {$iterm connect $ground}
            }
        }
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [[$tie findITerm $tie_port] getNet] setDoNotTouch 1
    }
    return [concat $cells $ties]
}
