# ------------------------------------------------------------------------
# gate_clone.tcl    Clock gates cloned by the place of their registers
# ------------------------------------------------------------------------

# Each clock gate of the RTL clocks one enable's registers wherever the
# placer put them: on run 20's placement link_tx.o4_gate clocked 258
# registers across 284 x 55 um, a request-tracker slot gate 72 across 98 x
# 129 um, and a row gate 256 across 110 x 36 um. The tree builder gives
# such a branch several levels of buffers below the gate, so the gate is
# clocked that much before its registers, and its enable loses the same
# time: on run 23's tree the three worst setup groups were the enables of
# the request tracker's row gates (-79.1 ps), link_tx.o4_gate (-61.8 ps)
# and mesh_tx.healthy_gate (-53.2 ps), with the gates clocked some 150 to
# 200 ps before their registers.
#
# A gate's registers are split in two at the median of their wider extent
# until each part has at most clone_sinks registers within clone_span_um;
# the first part keeps the gate, and each other part gets a clone of the
# same cell, with the same clock, enable and test enable, which
# pre_clock.tcl then moves to its registers like the gate. The enable nets
# take the extra loads, and the stage's setup repair buffers them.
source $::env(FLOW_DIR)/setup.tcl

namespace eval ::liq {
    variable clone_sinks   64
    variable clone_span_um 60.0
}

# Parts of a list of {iterm x y}, split at the median of the wider extent
proc ::liq::split_sinks {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [::liq::um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [::liq::um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $points] <= $::liq::clone_sinks && max($width, $height) <= $::liq::clone_span_um} {
        return [list $points]
    }
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [::liq::split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                   [::liq::split_sinks [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set cloned_gates 0
set clones 0
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "gate_clone.tcl: [[$iterm getInst] getName] has no place"
        }
        lappend points [list $iterm $x $y]
    }
    if {[llength $points] < 2} {
        continue
    }
    set parts [::liq::split_sinks $points]
    if {[llength $parts] < 2} {
        continue
    }
    set inputs {}
    foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "gate_clone.tcl: [$gate getName]/$pin has no net"
        }
        dict set inputs $pin $net
    }
    set master [$gate getMaster]
    lassign [$gate getLocation] x y
    foreach part [lrange $parts 1 end] {
        set name [$gate getName]_clone[incr ::liq::gate_clones([$gate getName])]
        if {[$block findInst $name] ne "NULL"} {
            error "gate_clone.tcl: $name exists"
        }
        set clone [odb::dbInst_create $block $master $name]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        dict for {pin net} $inputs {
            [$clone findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach point $part {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        incr clones
    }
    incr cloned_gates
}
puts "gate_clone: $cloned_gates of [llength $gates] clock gates cloned, $clones clones added"
