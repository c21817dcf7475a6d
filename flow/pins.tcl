# ======================================================================
# pins.tcl
# Port sides and pin placement
# ======================================================================

set block [ord::get_db_block]
set west  {}
set east  {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match enc_* $name]} {
        lappend west $name
    } elseif {[string match map_* $name]} {
        lappend east $name
    } else {
        lappend south $name
    }
}

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
