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

# The clock entry is placed, not left to the pin placer, which put
# clk_core at the south-east corner, about 180 um of wire from the tree
# roots (run main4). clk_core and scan_clk stand on the south edge under
# the centroid of the clk_core sinks (x 83.0 um in run main4's placement,
# 7,143 sinks), where the root multiplexer, the divider gates and the
# hand-off buffer are put before the trees are built (flow/cts.tcl).
set clock_pin_x     83.0
set clock_pin_pitch 1.92
set clock_pin_size  {0.024 0.084}
set offset 0.0
foreach name {clk_core scan_clk} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$clock_pin_x + $offset}] 0.0] \
        -pin_size $clock_pin_size -force_to_die_boundary
    set offset [expr {$offset + $clock_pin_pitch}]
    set south [lsearch -all -inline -not -exact $south $name]
}

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
