# ------------------------------------------------------------------------
# picture.tcl    Layout picture of a placed or routed database
# ------------------------------------------------------------------------

# Usage: PICTURE_ODB=... PICTURE_PNG=... openroad -no_init -exit flow/picture.tcl
# The display controls of the GUI are not available without a display, so
# the picture is set up through save_image alone.
read_db $::env(PICTURE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
