# ------------------------------------------------------------------------
# macros.tcl    SRAM placement from the data flow
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

proc snap {x} {
    set core_x0 [lindex [::liq::core_box] 0]
    return [expr {$core_x0 + 0.054 * round(($x - $core_x0) / 0.054)}]
}

# place_macro snaps to the 0.048 um M4 pitch and rounds up, so a macro at
# the north edge is placed on the pitch at or below the core's top.
proc north_y {height} {
    set core_y1 [lindex [::liq::core_box] 3]
    return [expr {0.048 * floor(($core_y1 - $height) / 0.048 + 1e-6)}]
}

# A pair faces its pins across the channel: the west macro is mirrored so
# that its pins face east. The channel gets a soft blockage, which keeps
# logic out during placement and leaves the room to repeaters and hold
# buffers at the SRAM inputs.
proc place_pair {pair west_x y channel} {
    lassign $pair west east
    set width  [::liq::um [[$west getMaster] getWidth]]
    set height [::liq::um [[$west getMaster] getHeight]]
    set east_x [snap [expr {$west_x + $width + $channel}]]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0

    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [::liq::dbu [expr {$west_x + $width}]] [::liq::dbu $y] \
        [::liq::dbu $east_x] [::liq::dbu [expr {$y + $height}]]]
    $blockage setSoft
    return [expr {$east_x + $width}]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [::liq::um [$master getWidth]] [::liq::um [$master getHeight]]]
}

set rx_buffer [::liq::instances_of fakeregfile_128x64]
set tracker   [::liq::instances_of fakeram_256x64]
set snoop     [::liq::instances_of fakeram7_128x64]
if {[llength $rx_buffer] != 4 || [llength $tracker] != 4 || [llength $snoop] != 2} {
    error "macros.tcl: expected 4 + 4 + 2 SRAMs, found [llength $rx_buffer] + [llength $tracker] + [llength $snoop]"
}

# ------------------------------------------------------------------------
# Receive buffer, north-west
# ------------------------------------------------------------------------

# Each receive-buffer SRAM stands under a feed-point column, one pitch
# from the next, because its grid is fed sideways on M6 alone: 8 um off a
# column, slice[2] read the worst drop on run 11's placement with the new
# grid (Run 15: power grid for the drop map). The pin channels and the gap
# between the pairs come out wider than the 14 and 6 um that runs 09 and
# 11 needed.
lassign [macro_size fakeregfile_128x64] rx_width rx_height
set rx_y    [north_y $rx_height]
set rx_step [expr {$::liq::feed_pitch_um - $rx_width}]
if {$rx_step < $::liq::rx_channel_um} {
    error "macros.tcl: the feed pitch leaves a receive-buffer channel of $rx_step um"
}
set rx_end [place_pair [lrange $rx_buffer 0 1] [snap [expr {$core_x0 + $::liq::strip_um}]] $rx_y $rx_step]
set rx_end [place_pair [lrange $rx_buffer 2 3] [snap [expr {$rx_end + $rx_step}]] $rx_y $rx_step]

# ------------------------------------------------------------------------
# Request tracker, centre, north and south edges
# ------------------------------------------------------------------------

lassign [macro_size fakeram_256x64] tracker_width tracker_height
set pair_width  [expr {2 * $tracker_width + $::liq::tracker_channel_um}]
set tracker_x   [snap [expr {($core_x0 + $core_x1 - $pair_width) / 2}]]
set tracker_end [place_pair [lrange $tracker 0 1] $tracker_x [north_y $tracker_height] $::liq::tracker_channel_um]
place_pair [lrange $tracker 2 3] $tracker_x $core_y0 $::liq::tracker_channel_um

# ------------------------------------------------------------------------
# Snoop tracker, north-east
# ------------------------------------------------------------------------

# Each snoop SRAM is centred on a feed-point column, one pitch from the
# other, on the east-most pair of columns that leaves mesh_corner_um
# between the pair and the east strip. Run 16 had the pair against the
# strip: the mesh output queues then packed at 85 to 98% south of it, and
# the north-east corner held 21,000 of global routing's 34,415 overflow.
lassign [macro_size fakeram7_128x64] snoop_width snoop_height
set snoop_limit [expr {$core_x1 - $::liq::strip_um - $::liq::mesh_corner_um}]
set snoop_x {}
foreach column [::liq::feed_columns] {
    set west_x [snap [expr {$column - $snoop_width / 2}]]
    if {$column + $::liq::feed_pitch_um + $snoop_width / 2 <= $snoop_limit} {
        set snoop_x $west_x
    }
}
if {$snoop_x eq ""} {
    error "macros.tcl: no feed column pair leaves $::liq::mesh_corner_um um east of the snoop tracker"
}
set snoop_channel [expr {$::liq::feed_pitch_um - $snoop_width}]
place_pair $snoop $snoop_x [north_y $snoop_height] $snoop_channel

if {$rx_end + $back_gap > $tracker_x || $tracker_end + $back_gap > $snoop_x} {
    error "macros.tcl: the north edge is too short for the SRAMs"
}

foreach inst [concat $rx_buffer $tracker $snoop] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros.tcl: %-40s %-20s %-4s %8.3f %8.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [::liq::um [$box xMin]] [::liq::um [$box yMin]]]
}
