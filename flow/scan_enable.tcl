# ------------------------------------------------------------------------
# scan_enable.tcl    Buffer tree for the scan enable
# ------------------------------------------------------------------------

# scan_en reaches every flop and clock gate. Left to the resizer inside
# timing-driven placement, that one net takes most of the stage, so the
# tree is built here by location: leaves of at most 32 pins in 10 um bins,
# then levels in bins four times as large. Its buffers stay dont_touch
# through global placement, with their nets, and place.tcl frees them
# for sizing.
source $::env(FLOW_DIR)/setup.tcl

set block  [ord::get_db_block]
# Net of the port, or of its input buffer if there is one
set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] == 1} {
    set only [[lindex $loads 0] getInst]
    if {[regexp {^input[0-9]+$} [$only getName]]} {
        set root [[$only findITerm Y] getNet]
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
}
set sinks [llength $loads]

proc load_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $iterm $x $y]
}

# One level: group the loads by bin, a buffer for each group of chunk
proc tree_level {root loads bin_um chunk level} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set bins   [dict create]
    foreach iterm $loads {
        lassign [load_point $iterm] iterm x y
        set key "[expr {$x / [::liq::dbu $bin_um]}],[expr {$y / [::liq::dbu $bin_um]}]"
        dict lappend bins $key [list $iterm $x $y]
    }

    set inputs {}
    set count  0
    dict for {key members} $bins {
        for {set first 0} {$first < [llength $members]} {incr first $chunk} {
            set group [lrange $members $first [expr {$first + $chunk - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member iterm x y
                incr sum_x $x
                incr sum_y $y
            }

            set name   "scan_enable_tree_${level}_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block "${name}_net"]
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $root
            lappend inputs [$buffer findITerm A]
            incr count
        }
    }
    return $inputs
}

set level  0
set bin_um 10.0
while {[llength $loads] > 32} {
    set loads  [tree_level $root $loads $bin_um 32 $level]
    set bin_um [expr {$bin_um * 4}]
    incr level
}

global_connect
# Nets too, or the resizer tries to buffer in front of the held buffers.
set_dont_touch [get_cells scan_enable_tree_*]
set_dont_touch [get_nets scan_enable_tree_*]
set_dont_touch [get_nets -of_objects [get_pins scan_enable_tree_*/A]]
puts "scan_enable.tcl: $sinks pins under [llength [get_cells scan_enable_tree_*]] buffers in $level levels"
