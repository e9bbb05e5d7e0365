# ------------------------------------------------------------------------
# route_cut.tcl    Global-route guides across a vertical cut, by unit
# ------------------------------------------------------------------------

# Usage: CUT_ODB=... CUT_X=um CUT_Y0=um CUT_Y1=um openroad -no_init -exit scripts/route_cut.tcl
# A repair buffer's net counts for the unit that drives its chain.
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(CUT_ODB)
set block [ord::get_db_block]
set cut_x  [expr {round($::env(CUT_X) * 1000)}]
set cut_y0 [expr {round($::env(CUT_Y0) * 1000)}]
set cut_y1 [expr {round($::env(CUT_Y1) * 1000)}]

proc driver_name {net} {
    set driver [::liq::net_driver $net]
    if {$driver ne "NULL"} {
        return [$driver getName]
    }
    return [expr {[llength [$net getBTerms]] ? "PORT" : ""}]
}

proc chain_source {block name} {
    for {set hops 0} {$hops < 30 && [regexp {^(place|wire|max_length|rebuffer|split)} $name]} {incr hops} {
        set feed [::liq::input_net [$block findInst $name]]
        if {$feed eq "NULL" || [set source [driver_name $feed]] eq ""} {
            break
        }
        set name $source
    }
    return $name
}

set crossings {}
set total 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set count 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] < $cut_y1 && [$box yMax] > $cut_y0} {
            incr count
        }
    }
    if {!$count} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        set unit clock
    } else {
        set source [chain_source $block [driver_name $net]]
        set parts  [split $source .]
        set unit   [regsub {_?[0-9]+$} [lindex $parts 0] {}]
        if {[llength $parts] > 2} {
            append unit .[regsub {\\?\[.*} [lindex $parts 1] {}]
        }
        if {[regexp {^_[0-9]+_$} $source] || $source eq ""} {
            set unit "unnamed gates"
        }
    }
    dict incr crossings $unit $count
    incr total $count
}

puts [format "route_cut: x = %s um, y = %s to %s um, %d guides across" \
    $::env(CUT_X) $::env(CUT_Y0) $::env(CUT_Y1) $total]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $crossings] {
    if {$count >= 20} {
        puts [format "route_cut: %-40s %6d" $unit $count]
    }
}
