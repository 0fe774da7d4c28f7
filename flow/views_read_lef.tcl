source flow/settings.tcl

set views $::env(VIEWS)
set work $::env(WORK)
set failures {}

proc stop {message} {
    puts "FAIL lef: $message"
    exit 1
}

# VIEWS
utl::teeStringBegin
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/coyote_rdo.lef
read_liberty $views/coyote_rdo_slow.lib
set log [utl::teeStringEnd]
if {[regexp {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    lappend failures "reading the views: $warning"
}
set master [[ord::get_db] findMaster coyote_rdo]
if {$master eq "NULL"} {
    stop "the LEF has no macro coyote_rdo"
}
if {[$master getType] ne "BLOCK"} {
    lappend failures "coyote_rdo is of class [$master getType], not BLOCK"
}

# TEST TOP
# Every signal pin of the block is wired to a top port of the same name.
set buses [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set base $name
    set index ""
    regexp {^(.+)\[(\d+)\]$} $name -> base index
    dict lappend buses $base [list $index [string tolower [$mterm getIoType]]]
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
        lappend declarations "  $direction $base;"
    } else {
        set indices [lmap bit $bits {lindex $bit 0}]
        lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
    lappend connections ".$base\($base\)"
}
set top $work/views_top.v
set channel [open $top w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  coyote_rdo block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

utl::teeStringBegin
read_verilog $top
link_design views_top
set log [utl::teeStringEnd]
if {[regexp {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    lappend failures "linking the test top: $warning"
}

# LIBERTY AGAINST LEF
set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
}]]
set lib_pins {}
foreach pin [get_lib_pins coyote_rdo_slow/coyote_rdo/*] {
    if {![$pin is_bus]} {
        lappend lib_pins [get_name $pin]
    }
}
# write_timing_model lists the supply pins as inputs without a load.
set lib_pins [lsort $lib_pins]
set all_pins [lsort [concat $lef_pins $supplies]]
if {$lib_pins ne $all_pins} {
    set missing [lmap pin $all_pins {if {$pin in $lib_pins} continue; set pin}]
    set extra [lmap pin $lib_pins {if {$pin in $all_pins} continue; set pin}]
    lappend failures "the Liberty cell and the LEF differ in [llength $missing] LEF pins ([lrange $missing 0 4]) and [llength $extra] Liberty pins ([lrange $extra 0 4])"
}

# PLACEMENT
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 200.0
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 20 20 [expr {$die_width - 20}] [expr {$die_height - 20}]]
make_tracks
place_macro -macro_name block -location [list $margin $margin] -orientation R0

set block [ord::get_db_block]
set inst [$block findInst block]
set box [$inst getBBox]
set die [$block getDieArea]
lassign [$inst getLocation] origin_x origin_y
if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "the instance is [$inst getPlacementStatus] after place_macro"
}
if {[$box getDX] != [$master getWidth] || [$box getDY] != [$master getHeight] || [$box xMin] != $origin_x || [$box yMin] != $origin_y} {
    lappend failures "the instance covers [$box getDX] x [$box getDY] dbu from its origin, not the block's outline"
}
if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} {
    lappend failures "the instance does not lie inside the die"
}

# PINS
# Each signal pin must lie on the outline, where the chip's routes reach it,
# and where the pin order file puts it.
set order {}
set channel [open $views/coyote_rdo_pins.csv r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] name direction edge layer x y
    dict set order $name [list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $channel
if {[lsort [dict keys $order]] ne $lef_pins} {
    lappend failures "the pin order file and the LEF list different signal pins ([dict size $order] and [llength $lef_pins])"
}

set off_edge {}
set misplaced {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set on_edge 0
    set on_order 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set x0 [expr {$origin_x + [$shape xMin]}]
            set y0 [expr {$origin_y + [$shape yMin]}]
            set x1 [expr {$origin_x + [$shape xMax]}]
            set y1 [expr {$origin_y + [$shape yMax]}]
            if {$x0 == [$box xMin] || $x1 == [$box xMax] || $y0 == [$box yMin] || $y1 == [$box yMax]} {
                set on_edge 1
            }
            if {[dict exists $order $name]} {
                lassign [dict get $order $name] layer x y
                set x [expr {$origin_x + $x}]
                set y [expr {$origin_y + $y}]
                if {[[$shape getTechLayer] getName] eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                    set on_order 1
                }
            }
        }
    }
    if {!$on_edge} {
        lappend off_edge $name
    }
    if {!$on_order} {
        lappend misplaced $name
    }
}
if {[llength $off_edge] > 0} {
    lappend failures "[llength $off_edge] pins off the outline ([lrange $off_edge 0 4])"
}
if {[llength $misplaced] > 0} {
    lappend failures "[llength $misplaced] pins away from their place in the pin order file ([lrange $misplaced 0 4])"
}
if {[lsort $supplies] ne {VDD VSS}} {
    lappend failures "supply pins [lsort $supplies], not VDD and VSS"
}

# TopMetal2 is left to the chip.
foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
        lappend failures "the abstract blocks TopMetal2"
        break
    }
}

if {[llength $failures] > 0} {
    stop [join $failures "; "]
}
puts [format "PASS lef: coyote_rdo (%.2f x %.2f um) placed at (%.2f, %.2f) in a %.0f x %.0f um die, %d signal pins on the outline at the pin order file's places and as in the slow Liberty, supply pins %s" \
    $width $height [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y] $die_width $die_height \
    [llength $lef_pins] [join [lsort $supplies] " and "]]
