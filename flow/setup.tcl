# ------------------------------------------------------------------------
# setup.tcl    Shared floorplan sizes and object queries
# ------------------------------------------------------------------------

# ORFS sources hooks inside a procedure, so these live in the global scope.
namespace eval ::liq {
    variable strip_um          12.0
    variable rx_channel_um     14.0
    variable tracker_channel_um 12.0
    variable mesh_corner_um    40.0
    variable east_band_um      30.0
    variable east_band_density 70.0
    variable tracker_band_density 70.0
    variable feed_pitch_um     30.0
}

proc ::liq::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc ::liq::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Instances of one master, in name order.
proc ::liq::instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ::liq::core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Positions of a lattice at the given pitch, centred on the span from low to
# high, with as few points as keep the outermost within half a pitch of
# either end.
proc ::liq::lattice {low high pitch} {
    set span  [expr {$high - $low}]
    set count [expr {max(1, int(ceil(($span - $pitch) / $pitch - 1e-6)) + 1)}]
    set first [expr {$low + ($span - ($count - 1) * $pitch) / 2.0}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$first + $index * $pitch}]
    }
    return $points
}

# Feed-point columns: half a pitch from the west edge of the core where the
# last column still lies within half a pitch of the east edge, else
# centred. The receive buffer's SRAMs stand one column apart from the west
# strip on (macros.tcl), so that each is fed from a column at its middle.
proc ::liq::feed_columns {} {
    variable feed_pitch_um
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set columns [lattice $core_x0 $core_x1 $feed_pitch_um]
    set first   [expr {$core_x0 + $feed_pitch_um / 2}]
    set last    [expr {$first + ([llength $columns] - 1) * $feed_pitch_um}]
    if {$last <= $core_x1 && $core_x1 - $last <= $feed_pitch_um / 2} {
        set columns {}
        for {set x $first} {$x <= $last + 1e-6} {set x [expr {$x + $feed_pitch_um}]} {
            lappend columns $x
        }
    }
    return $columns
}

# Feed points of a supply net: the lattice over the core at feed_pitch_um,
# each moved onto the nearest M7 strap of the net that runs through its row.
# Returns {x y width} in microns, width being that of the strap.
proc ::liq::feed_points {net_name} {
    variable feed_pitch_um
    lassign [core_box] core_x0 core_y0 core_x1 core_y1

    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend straps [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [um [$wire yMin]] [um [$wire yMax]] [um [$wire getDX]]]
        }
    }
    if {![llength $straps]} {
        error "setup.tcl: $net_name has no M7 strap"
    }

    set points {}
    foreach x [feed_columns] {
        foreach y [lattice $core_y0 $core_y1 $feed_pitch_um] {
            set nearest {}
            foreach strap $straps {
                lassign $strap strap_x strap_y0 strap_y1
                if {$y < $strap_y0 || $y > $strap_y1} {
                    continue
                }
                if {$nearest eq "" || abs($strap_x - $x) < abs([lindex $nearest 0] - $x)} {
                    set nearest $strap
                }
            }
            if {$nearest eq ""} {
                error [format "setup.tcl: no M7 strap of %s runs through y = %.3f um" $net_name $y]
            }
            lappend points [list [lindex $nearest 0] $y [lindex $nearest 3]]
        }
    }
    return $points
}

# The instance on the output of a net, or NULL
proc ::liq::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The net on the first output or input pin of an instance, or NULL
proc ::liq::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc ::liq::input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A chain of buffers ahead of an input pin, placed at its instance unless
# a location is given
proc ::liq::insert_chain {pin count master prefix {location {}}} {
    set block [ord::get_db_block]
    lassign [[$pin getInst] getLocation] x y
    if {[llength $location] == 2} {
        lassign $location x y
    }
    for {set index 0} {$index < $count} {incr index} {
        set name   ${prefix}_[incr ::liq::inserted($prefix)]
        set buffer [odb::dbInst_create $block $master $name]
        set net    [odb::dbNet_create $block ${name}_net]
        set feed   [$pin getNet]
        $net setSigType [$feed getSigType]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set pin [$buffer findITerm A]
    }
}
