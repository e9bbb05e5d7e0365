# ------------------------------------------------------------------------
# checks.tcl    Placed database against constraints, macros and supplies
# ------------------------------------------------------------------------

# Usage: make flow-checks (ORFS run target, one session a mode)
# CHECK_MODE is func, shift or flow. Any finding fails the session.
source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
set failures {}

# Constraints that match nothing
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "sdc: $line"
    }
}

# Unconstrained endpoints and unclocked registers
tee -quiet -variable setup_log \
    [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# Macros: placed and fixed, inside the core, on the grid, no overlap
lassign [::liq::core_box] core_x0 core_y0 core_x1 core_y1
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[::liq::um [$box xMin]] < $core_x0 - 1e-6 || [::liq::um [$box xMax]] > $core_x1 + 1e-6
        || [::liq::um [$box yMin]] < $core_y0 - 1e-6 || [::liq::um [$box yMax]] > $core_y1 + 1e-6} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net, and the grid reaching every cell
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# Cells are not yet on rows after global placement, so the grid itself is
# checked here; the cells' rails are checked once they are legalized.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "checks.tcl: $mode mode, [llength $failures] findings"
    exit 1
}
puts "checks.tcl: $mode mode, no findings"
