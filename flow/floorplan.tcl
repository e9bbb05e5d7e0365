# ------------------------------------------------------------------------
# floorplan.tcl    Outline from the measured synthesized area
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Measured area, scan flops included
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[::liq::um [$master getWidth]] * [::liq::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps take about 0.6% of the rows (one 0.108 um cell every 25 um, and an
# end cap at each end of a row). They count toward the utilization.
set tap_share    0.006
set utilization  $::env(TARGET_UTILIZATION)
set aspect       $::env(CORE_ASPECT)
set growth       $::env(AREA_GROWTH)
set core_area    [expr {($cell_area * $growth + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]

set site_um      0.054
set row_um       0.270
set core_width   [expr {$site_um * round(sqrt($core_area * $aspect) / $site_um)}]
set core_height  [expr {$row_um * round($core_width / $aspect / $row_um)}]
set margin       $::env(CORE_MARGIN_UM)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "floorplan.tcl: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.0f um2)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}]]
