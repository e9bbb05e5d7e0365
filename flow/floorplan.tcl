# ------------------------------------------------------------------------
# floorplan.tcl    Fixed outline and scan flops
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Outline on the site and row grid
set core_width  $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set margin_x    $::env(CORE_MARGIN_X_UM)
set margin_y    $::env(CORE_MARGIN_Y_UM)
foreach {name value step} [list CORE_WIDTH_UM $core_width 0.054 CORE_HEIGHT_UM $core_height 0.270 \
                               CORE_MARGIN_X_UM $margin_x 0.432 CORE_MARGIN_Y_UM $margin_y 2.160] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan.tcl: $name = $value is off the $step um grid"
    }
}
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
