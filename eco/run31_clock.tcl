# ------------------------------------------------------------------------
# run31_clock.tcl    Clock-buffer resize of run 31's ECO stage
# ------------------------------------------------------------------------

# Sourced by flow/eco_fixes.tcl, after its chain fix, in the flow of
# commit 6cf9d0a, on run 29's routed database. Later layouts build their
# own tree, so the flow no longer reads this file.

# Clock buffers that get a larger drive, each with the sign-off item that
# asks for it. Each must stand with the master given, or the stage stops.
#
# clock_balance_45: run 29's link_tx.credit_in[0] and [2] registers, the
# only loads below it, reach 49.9 ps past the port registers' mean arrival
# at SS, against 47.05 ps (sign-off's clocks check, port_skew/func/SS/clk).
# The balance buffer drives 10.3 fF with a 68.9 ps slew at SS; its other
# branch holds only a clock load cell.
proc fix_clock {} {
    set clock_resizes {
        clock_balance_45 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    }
    foreach {name from to} $clock_resizes {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [fix_master $inst] ne $from} {
            error "run31_clock.tcl: $name is not a $from in this database"
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
        note "clock: $name $from -> $to"
    }
}
fix_clock
