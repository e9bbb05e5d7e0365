# ------------------------------------------------------------------------
# scan.tcl    Swap every flop for its scan twin
# ------------------------------------------------------------------------

# scan_replace crashes on ASAP7, so the swap is done in the database. SI
# takes the flop's own QN until the chains are stitched after placement.
set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
set swapped   0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan.tcl: no scan twin for $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan.tcl: [$inst getName] ($master_name) is not a scan flop"
    }
}
puts "scan.tcl: $swapped flops swapped for scan flops"
