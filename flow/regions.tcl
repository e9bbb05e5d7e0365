# ------------------------------------------------------------------------
# regions.tcl    Port registers held to the west and east strips
# ------------------------------------------------------------------------

# The link budget leaves about 300 ps inside the block, so the registers at
# the link and mesh ports sit in 12 um strips along their edges. A port
# register is a flop whose D pin the port drives, or whose QN drives the
# port, directly or through one inverter or buffer.
#
# Global placement handles regions poorly here (GPL-0307 with negative
# region density), so the port registers are packed into the strip rows
# beside their pins and held in place (FIRM) while the placer runs.
# place.tcl then frees them for legalization.
source $::env(FLOW_DIR)/setup.tcl

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Buffers are followed but not packed, because the placer removes them.
proc is_single_input {inst} {
    return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set cells {}
            set flops 0
            foreach sink [net_sinks $net] {
                if {[is_flop $sink]} {
                    lappend cells $sink
                    incr flops
                } elseif {[is_single_input $sink]} {
                    foreach next [net_sinks [::liq::output_net $sink]] {
                        if {[is_flop $next]} {
                            lappend cells {*}[expr {[is_buffer $sink] ? {} : $sink}] $next
                            incr flops
                        }
                    }
                }
            }
            # An input that loads a queue of flops has no single port
            # register, and its queue is left to the placer.
            if {$flops == 1} {
                dict set found $bterm $cells
            }
        } else {
            set driver [::liq::net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            if {[is_flop $driver]} {
                dict lappend found $bterm $driver
            } elseif {[is_single_input $driver]} {
                set flop [::liq::net_driver [::liq::input_net $driver]]
                if {$flop ne "NULL" && [is_flop $flop]} {
                    dict lappend found $bterm {*}[expr {[is_buffer $driver] ? {} : $driver}] $flop
                }
            } else {
                set cells [output_mux $driver 0]
                if {[llength $cells] > 1} {
                    dict lappend found $bterm {*}$cells
                }
            }
        }
    }
    return $found
}

# An output driven by a small mux of registers (mesh_tx_flit selects one of
# two held flits, mesh_tx_rsp_flit gates the healthy flit) keeps the mux and
# its data registers at the pin. Only gates and flops that drive nothing
# else are taken, so the shared select stays with the placer.
proc output_mux {gate depth} {
    set cells [list $gate]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net    [$iterm getNet]
        set source [::liq::net_driver $net]
        if {$source eq "NULL" || [llength [net_sinks $net]] > 2} {
            continue
        }
        if {[is_flop $source]} {
            lappend cells $source
        } elseif {$depth == 0 && [llength [net_sinks $net]] == 1 && ![[$source getMaster] isBlock]} {
            set inner [output_mux $source 1]
            if {[llength $inner] > 1} {
                lappend cells {*}$inner
            }
        }
    }
    return $cells
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "regions.tcl: no row at [::liq::um $y] um"
}

# Each cell goes into the row nearest its pin, from the strip's outer edge
# inward. Rows that fill up spill into their neighbours.
proc pack_strip {name registers outer_x inner_x} {
    lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
    set site   [::liq::dbu 0.054]
    set row    [::liq::dbu 0.270]
    set rows   [expr {int(([::liq::dbu $core_y1] - [::liq::dbu $core_y0]) / $row)}]
    set step   [expr {$outer_x < $inner_x ? 1 : -1}]
    set limit  [expr {abs([::liq::dbu $inner_x] - [::liq::dbu $outer_x])}]
    set used   [lrepeat $rows [::liq::dbu 0.5]]
    set placed {}
    set count  0

    dict for {bterm cells} $registers {
        set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
        set home  [expr {min($rows - 1, max(0, ($pin_y - [::liq::dbu $core_y0]) / $row))}]
        foreach cell [lsort -unique $cells] {
            if {[dict exists $placed [$cell getName]]} {
                continue
            }
            set width [[$cell getMaster] getWidth]
            foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
                set index [expr {$home + $offset}]
                if {$index < 0 || $index >= $rows || [lindex $used $index] + $width > $limit} {
                    continue
                }
                set depth [lindex $used $index]
                set x [expr {[::liq::dbu $outer_x] + $step * $depth - ($step < 0 ? $width : 0)}]
                set x [expr {$site * round(double($x) / $site)}]
                set y [expr {[::liq::dbu $core_y0] + $index * $row}]
                $cell setOrient [row_orient $y]
                $cell setLocation $x $y
                $cell setPlacementStatus FIRM
                lset used $index [expr {$depth + $width}]
                dict set placed [$cell getName] $bterm
                incr count
                break
            }
            if {![dict exists $placed [$cell getName]]} {
                error "regions.tcl: $name has no room for [$cell getName]"
            }
        }
    }
    puts "regions.tcl: $count port cells packed into $name"
}

lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
pack_strip west_strip [port_registers link_*] $core_x0 [expr {$core_x0 + $::liq::strip_um}]
pack_strip east_strip [port_registers mesh_*] $core_x1 [expr {$core_x1 - $::liq::strip_um}]

# The mesh queues and output logic load the east strip's 781 port registers
# and packed at 85 to 98% in the 30 um west of it in run 16's global
# placement (the placer's overflow target lets a tenth of the cell area sit
# above the target density), which left no room for the tree stage's hold
# and leaf buffers and made global routing's worst congestion. A partial
# blockage holds that band to east_band_density percent of its sites
# during global placement only; place.tcl removes it.
set band [odb::dbBlockage_create [ord::get_db_block] \
    [::liq::dbu [expr {$core_x1 - $::liq::strip_um - $::liq::east_band_um}]] [::liq::dbu $core_y0] \
    [::liq::dbu [expr {$core_x1 - $::liq::strip_um}]] [::liq::dbu $core_y1]]
$band setSoft
$band setMaxDensity $::liq::east_band_density
puts [format "regions.tcl: east band %.3f to %.3f um held to %.0f%% during global placement" \
    [expr {$core_x1 - $::liq::strip_um - $::liq::east_band_um}] [expr {$core_x1 - $::liq::strip_um}] \
    $::liq::east_band_density]

# Run 17's global routing left 12,815 overflow, all horizontal, in the x
# range of the request tracker's pairs, where the trackers' own nets
# cross. The band between the pairs, 10 um wider than them on each side,
# is held to tracker_band_density percent of its sites during global
# placement, so that their logic spreads toward the emptier regions.
set south_pair {}
set north_pair {}
foreach inst [::liq::instances_of fakeram_256x64] {
    set box [$inst getBBox]
    if {[$box yMin] == [::liq::dbu $core_y0]} {
        lappend south_pair $box
    } else {
        lappend north_pair $box
    }
}
set tracker_boxes [concat $south_pair $north_pair]
set pair_west  [expr {[::liq::um [tcl::mathfunc::min {*}[lmap box $tracker_boxes {$box xMin}]]] - 10.0}]
set pair_east  [expr {[::liq::um [tcl::mathfunc::max {*}[lmap box $tracker_boxes {$box xMax}]]] + 10.0}]
set pair_south [::liq::um [tcl::mathfunc::max {*}[lmap box $south_pair {$box yMax}]]]
set pair_north [::liq::um [tcl::mathfunc::min {*}[lmap box $north_pair {$box yMin}]]]
set band [odb::dbBlockage_create [ord::get_db_block] [::liq::dbu $pair_west] [::liq::dbu $pair_south] \
    [::liq::dbu $pair_east] [::liq::dbu $pair_north]]
$band setSoft
$band setMaxDensity $::liq::tracker_band_density
puts [format "regions.tcl: tracker band %.3f to %.3f um, %.3f to %.3f um held to %.0f%% during global placement" \
    $pair_west $pair_east $pair_south $pair_north $::liq::tracker_band_density]

source $::env(FLOW_DIR)/scan_enable.tcl
