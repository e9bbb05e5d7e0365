# ------------------------------------------------------------------------
# feed_points.tcl    Supply feed points on M7 at a 30 um pitch
# ------------------------------------------------------------------------

# The feed points stand in for the package bumps. Each lies on the M7 strap
# of its net nearest to a 30 um grid, and the list is written in the form
# that the sign-off configuration takes under [power].
source $::env(FLOW_DIR)/setup.tcl

lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
set pitch $::liq::feed_pitch_um
set lines {}

foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend straps [::liq::um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
    }
    set straps [lsort -real -unique $straps]
    if {![llength $straps]} {
        error "feed_points.tcl: $net_name has no M7 strap"
    }

    set points {}
    for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        set nearest [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $x) < abs($nearest - $x)} {
                set nearest $strap
            }
        }
        for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
            lappend points [format {["M7", %.3f, %.3f]} $nearest $y]
        }
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set path $::env(REPORTS_DIR)/power_sources.toml
set channel [open $path w]
puts $channel [join $lines "\n"]
close $channel
puts "feed_points.tcl: [llength $points] points a net written to $path"
