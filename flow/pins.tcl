# ------------------------------------------------------------------------
# pins.tcl    Pin regions by edge and interface
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set die         [[ord::get_db_block] getDieArea]
set die_width   [::liq::um [$die xMax]]
set die_middle  [expr {[::liq::um [$die yMax]] / 2}]
set die_top     [::liq::um [$die yMax]]

# South pins stay clear of the south tracker pair.
set south_macros {}
foreach inst [::liq::instances_of fakeram_256x64] {
    if {[[$inst getBBox] yMin] == [[[ord::get_db_block] getCoreArea] yMin]} {
        lappend south_macros [$inst getBBox]
    }
}
set pair_west [::liq::um [tcl::mathfunc::min {*}[lmap box $south_macros {$box xMin}]]]
set pair_east [::liq::um [tcl::mathfunc::max {*}[lmap box $south_macros {$box xMax}]]]
set clearance 4.0

# The receive buffer's SRAMs stand against the west strip at the north
# edge, and only M6 crosses them east to west. Run 19 had the link_rx pins
# up to the die's top, so the port registers beside the SRAMs reached the
# core over them alone: 1,508 of global routing's 1,801 overflow lay in
# the north-west corner, 1,013 of it over the west-most SRAM. The link_rx
# pins stay below the SRAMs.
set rx_south $die_top
foreach inst [::liq::instances_of fakeregfile_128x64] {
    set rx_south [expr {min($rx_south, [::liq::um [[$inst getBBox] yMin]])}]
}
set rx_top [expr {$rx_south - $clearance}]
if {$rx_top <= $die_middle} {
    error "pins.tcl: the receive buffer leaves no room for link_rx pins in the north half"
}

# West edge, link
set_io_pin_constraint -region left:$die_middle-$rx_top  -pin_names {link_rx_valid link_rx_flit* link_rx_credit*}
set_io_pin_constraint -region left:0-$die_middle        -pin_names {link_tx_valid link_tx_flit* link_tx_credit*}

# East edge, mesh
set_io_pin_constraint -region right:$die_middle-$die_top -pin_names {mesh_tx_ready* mesh_tx_valid* mesh_tx_flit* mesh_tx_rsp_flit* mesh_tx_rsp_head}
set_io_pin_constraint -region right:0-$die_middle        -pin_names {mesh_rx_valid* mesh_rx_flit* mesh_rx_ready*}

# South edge, register port west of the tracker pair
set_io_pin_constraint -region bottom:$clearance-[expr {$pair_west - $clearance}] \
    -pin_names {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}

# South edge, clock, reset, RAS and scan east of the tracker pair
set_io_pin_constraint -region bottom:[expr {$pair_east + $clearance}]-[expr {$die_width - $clearance}] \
    -pin_names {clk rst_n scan_en scan_in* scan_out* ras_fence* ras_done*}
