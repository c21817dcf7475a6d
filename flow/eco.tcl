# ======================================================================
# eco.tcl
# Hold repair at the fast corner on the routed database
# ======================================================================
#
# Hold is repaired at FF on the global routes (flow/route.tcl,
# ROUTE_STEP=hold); detailed routing then moves delays by some ps. This
# stage loads the fast corner alone, as sign-off times it, with
# parasitics extracted from routed.odb, inserts hold buffers where hold
# is still missed, places only the new cells and routes the nets that
# they touch and those of the cells beside them.

source flow/config.tcl
source flow/common.tcl
set_thread_count 8

load_design routed.odb {fast}
set_propagated_clock [all_clocks]
read_spef $build_dir/routed.spef
set block [ord::get_db_block]
report_corner_slack routed {fast}

# Cells already placed stay where they are.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# New cells keep a site free on each side. Abutting a placed flop, a hold
# buffer left its scan enable pin without an access point (DRT-1231), and
# clearing the flop's nets did not give it one back (runs/route.rst,
# section 4).
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets of each new cell lose their old wires, which still reach the
# pins that the buffer took over, and are routed again. So do the nets of
# every cell beside a new one: in the first form of this stage a new
# buffer took the last access point of a neighbour's pin on a net that
# kept its wire, and detailed routing stopped on DRT-1231
# (runs/route.rst, section 4).
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}

# Cells by row and by 5 um column, for the neighbour search
set bin [$block micronsToDbu 5]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        dict lappend bins "[$box yMin] $column" $inst
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [$block micronsToDbu 1]

set cleared [dict create]
proc clear_net {net} {
    global cleared
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return
    }
    if {[dict exists $cleared [$net getName]]} {
        return
    }
    dict set cleared [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
proc clear_inst_nets {inst} {
    foreach iterm [$inst getITerms] {
        clear_net [$iterm getNet]
    }
}

set neighbours [dict create]
foreach inst $added {
    clear_inst_nets $inst
    set box [$inst getBBox]
    foreach dy [list [expr {-$row_height}] 0 $row_height] {
        set y [expr {[$box yMin] + $dy}]
        for {set column [expr {([$box xMin] - $reach) / $bin}]} {$column <= ([$box xMax] + $reach) / $bin} {incr column} {
            if {![dict exists $bins "$y $column"]} {
                continue
            }
            foreach other [dict get $bins "$y $column"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
                    && ![dict exists $neighbours [$other getName]]} {
                    dict set neighbours [$other getName] 1
                    clear_inst_nets $other
                }
            }
        }
    }
}
utl::info FLW 91 "[llength $added] cells added, [dict size $neighbours] cells beside them, [dict size $cleared] nets to route again."
global_route -end_incremental
global_connect

# Should a pin still lose its access, the nets of its cell lose their
# wires too and routing runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route \
            -output_drc $reports/eco_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    if {!$failed} {
        break
    }
    if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
        utl::error FLW 94 "Detailed routing after the repair stopped: $message"
    }
    set names [regexp -all -inline {[A-Za-z_][^ /]*/[A-Za-z0-9]+} $message]
    utl::warn FLW 95 "Attempt $attempt stopped on DRT-1231 ($names); clearing their cells' nets."
    foreach name $names {
        set inst [$block findInst [lindex [split $name /] 0]]
        if {$inst ne "NULL"} {
            clear_inst_nets $inst
        }
    }
}
check_antennas
utl::info FLW 92 "Detailed routing after the repair left [detailed_route_num_drvs] violations."
if {![design_is_routed]} {
    utl::error FLW 93 "Some nets are not routed."
}

write_db $build_dir/eco.odb
