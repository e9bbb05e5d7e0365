# ------------------------------------------------------------------------
# naseberry_liq.sdc    Naseberry-LIQ constraints, func and shift modes
# ------------------------------------------------------------------------

# Times in ps, capacitance in fF. Sign-off sets SIGNOFF_MODE to func or
# shift. The flow sets none and runs the functional clocks with scan_en
# free, so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "naseberry_liq.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

if {$mode eq "shift"} {
    set clk_period     10000
    set reg_clk_period 10000
} else {
    set clk_period      941
    set reg_clk_period 4000
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10%.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

set link_inputs   [get_ports {link_rx_valid link_rx_flit[*] link_tx_credit[*]}]
set link_outputs  [get_ports {link_rx_credit[*] link_tx_valid link_tx_flit[*]}]
set mesh_inputs   [get_ports {mesh_rx_valid[*] mesh_rx_flit[*] mesh_tx_ready[*]}]
set mesh_outputs  [get_ports {mesh_rx_ready[*] mesh_tx_valid[*] mesh_tx_flit[*] mesh_tx_rsp_flit[*] mesh_tx_rsp_head}]
set ras_inputs    [get_ports {ras_fence[*]}]
set ras_outputs   [get_ports {ras_done[*]}]
set reg_inputs    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs   [get_ports {reg_ack reg_rdata[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Shift mode
# keeps the functional budgets, which its period covers many times over.
source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

proc port_budget {arrival inputs outputs delay} {
    set_input_delay  {*}$arrival -max $delay $inputs
    set_input_delay  {*}$arrival -min 0      $inputs
    set_output_delay {*}$arrival -max $delay $outputs
    set_output_delay {*}$arrival -min 0      $outputs
}

# Link interface, west edge, clk
port_budget $clk_arrival $link_inputs $link_outputs 612

# Mesh interface, east edge, clk
port_budget $clk_arrival $mesh_inputs $mesh_outputs 380

# RAS, south edge, clk
port_budget $clk_arrival $ras_inputs $ras_outputs 470

# Register port, south edge, reg_clk
port_budget $reg_clk_arrival $reg_inputs $reg_outputs 2000

# Scan, south edge. Chain 15 holds the reg_clk flops. Scan ports get 30%
# of their clock's period in every mode.
port_budget $clk_arrival \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                scan_in[14]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                scan_out[14]}] \
    [expr {0.3 * $clk_period}]
port_budget $reg_clk_arrival [get_ports {scan_in[15]}] [get_ports {scan_out[15]}] \
    [expr {0.3 * $reg_clk_period}]

# Scan enable in shift mode, against both clocks. It gets the scan ports'
# 30% of the period, so every scan flop's SE pin and every clock gate's
# test enable is timed at the shift period.
if {$mode eq "shift"} {
    foreach {arrival period} [list $clk_arrival $clk_period $reg_clk_arrival $reg_clk_period] {
        set_input_delay {*}$arrival -max [expr {0.3 * $period}] -add_delay [get_ports scan_en]
        set_input_delay {*}$arrival -min 0 -add_delay [get_ports scan_en]
    }
}

# Scan enable in the flow, where it is left free. It gets the scan ports'
# 30% of the period, which leaves its tree room under the bound of the
# crossing to reg_clk and keeps it out of hold repair.
if {$mode eq "flow"} {
    set_input_delay {*}$clk_arrival [expr {0.3 * $clk_period}] [get_ports scan_en]
}

# ------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------

# The register port crosses by a request and an acknowledge level, each
# through a two-stage synchronizer, while address, data and read data are
# held. The held bundles must settle within one period of clk.
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_clocks reg_clk] -to [get_clocks clk]

# The read data and the acknowledge level cross back the same way, bounded
# by one period of clk.
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_clocks clk] -to [get_clocks reg_clk]

# The two clocks are asynchronous, so a hold check between them has no
# meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# No hold check the other way either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous at the pins and enter a two-stage
# synchronizer in each domain that they reset. An input delay of zero
# gives each path a launch clock, and the bound that follows replaces its
# setup check.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_arrival 0 [get_ports reg_rst_n]

# rst_n reaches its first stages within one period of clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n is asynchronous, so its path has no hold check.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n reaches its first stage within one period of reg_clk.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]

# reg_rst_n is asynchronous, so its path has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]
