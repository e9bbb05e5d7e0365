# ------------------------------------------------------------------------
# reduced_stack.tcl    ASAP7 platform cut to seven metal layers
# ------------------------------------------------------------------------

# Usage: tclsh scripts/reduced_stack.tcl [KIT_DIR]
# The stock kit stays untouched. Every file that names M8, M9, V7 or V8 is
# rewritten into KIT_DIR/asap7, and everything else is linked to the kit.

set stock_dir "$::env(FLOW_HOME)/platforms/asap7"
set kit_root  [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]]
set kit_dir   "$kit_root/asap7"

# V9 and Pad sit on top of M9 and lose their meaning with it. Left in the
# LEF, V9 would read as a cut between M7 and Pad.
set removed {M8 V7 V8 M9 V9 Pad}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc is_removed {name} {
    return [expr {[lsearch -exact $::removed $name] >= 0}]
}

# ------------------------------------------------------------------------
# Links to the stock kit
# ------------------------------------------------------------------------

file delete -force $kit_dir
file mkdir $kit_dir/lef $kit_dir/KLayout $kit_dir/openRoad

foreach path [glob -directory $stock_dir *] {
    set name [file tail $path]
    if {$name in {lef KLayout openRoad setRC.tcl}} {
        continue
    }
    file link -symbolic $kit_dir/$name $path
}
foreach path [glob -directory $stock_dir/lef *.lef] {
    if {[file tail $path] ne "asap7_tech_1x_201209.lef"} {
        file link -symbolic $kit_dir/lef/[file tail $path] $path
    }
}
file link -symbolic $kit_dir/KLayout/asap7.lyp $stock_dir/KLayout/asap7.lyp
file link -symbolic $kit_dir/openRoad/pdn $stock_dir/openRoad/pdn
file link -symbolic $kit_dir/openRoad/tapcell.tcl $stock_dir/openRoad/tapcell.tcl

# ------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------

# Layers go by name. Vias and via rules go when any of their shapes lies
# on a removed layer.
set kept {}
set block {}
set block_name {}
set dropped {}
foreach line [split [read_text $stock_dir/lef/asap7_tech_1x_201209.lef] "\n"] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_name $name
        set block_kind $kind
        set block [list $line]
        continue
    }
    if {$block_name eq ""} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        set drop [expr {$block_kind eq "LAYER" && [is_removed $block_name]}]
        foreach inner [lrange $block 1 end] {
            if {[regexp {^\s+LAYER\s+(\S+)\s*;} $inner -> layer] && [is_removed $layer]} {
                set drop 1
            }
        }
        if {$drop} {
            lappend dropped "$block_kind $block_name"
        } else {
            lappend kept {*}$block
        }
        set block_name {}
    }
}
if {$block_name ne ""} {
    error "unterminated block $block_name in the technology LEF"
}
write_text $kit_dir/lef/asap7_tech_1x_201209.lef [join $kept "\n"]
puts "technology LEF: removed [join $dropped {, }]"

# ------------------------------------------------------------------------
# KLayout technology
# ------------------------------------------------------------------------

set layer_pattern [join $removed |]
set lyt [read_text $stock_dir/KLayout/asap7.lyt]
set lyt [regsub -all "'($layer_pattern)(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';" $lyt {}]
set lyt [regsub -all "\[ \t\]*<connection>\[^<\]*\\m($layer_pattern)\\M\[^<\]*</connection>\n" $lyt {}]
set lyt [regsub -all "\[ \t\]*<symbols>($layer_pattern)=\[^<\]*</symbols>\n" $lyt {}]
write_text $kit_dir/KLayout/asap7.lyt $lyt

# ------------------------------------------------------------------------
# Parasitics and routing tracks
# ------------------------------------------------------------------------

proc filter_lines {source target pattern} {
    set lines {}
    foreach line [split [read_text $source] "\n"] {
        if {![regexp $pattern $line]} {
            lappend lines $line
        }
    }
    write_text $target [join $lines "\n"]
}

filter_lines $stock_dir/setRC.tcl $kit_dir/setRC.tcl "-(layer|via) ($layer_pattern)\\M"
filter_lines $stock_dir/openRoad/make_tracks.tcl $kit_dir/openRoad/make_tracks.tcl \
    "^make_tracks ($layer_pattern)\\M"

# ------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------

foreach file {lef/asap7_tech_1x_201209.lef KLayout/asap7.lyt setRC.tcl openRoad/make_tracks.tcl} {
    set text [read_text $kit_dir/$file]
    foreach layer {M8 M9 V7 V8} {
        if {[regexp "\[^A-Za-z0-9_\]$layer\[^0-9\]" $text]} {
            error "$file still names $layer"
        }
    }
}
puts "kit written to $kit_dir"
