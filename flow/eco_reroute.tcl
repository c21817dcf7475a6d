# ======================================================================
# eco_reroute.tcl
# Detailed routing of the ECO's delay cells
# ======================================================================
#
# eco_placed.odb -> eco_insert.odb: the insert step of flow/eco.tcl left
# the nets of its delay cells without wires; they are routed here, with
# every other wire kept, together with the nets of any violation that
# the detailed routing left (reports/route_drc.rpt). The step needs no
# timing.

source flow/config.tcl
source flow/common.tcl

# The nets of a detailed-routing violation report, each violation's
# signal nets, or its clock and supply nets where it names no other
proc violation_nets {block report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets [dict create]
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set signal {}
        set other {}
        foreach source [regexp -all -inline {\S+} $names] {
            if {![string match net:* $source]} {
                continue
            }
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} {
                utl::error FLW 137 "$report names $source, which the database does not hold."
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            } elseif {[$net getSigType] eq "CLOCK"} {
                lappend other $net
            } else {
                lappend signal $net
            }
        }
        foreach net [expr {[llength $signal] > 0 ? $signal : $other}] {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

# The violations of a report as a sorted list of {type box layer}, to
# see whether an attempt repeated the one before it
proc violation_list {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline -line \
                   {^violation type: (.*)\n\s*srcs:.*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                   $text]
    set list {}
    foreach {all type x0 y0 x1 y1 layer} $found {
        lappend list [list $type [list $x0 $y0 $x1 $y1] $layer]
    }
    set count [regexp -all -line {^violation type:} $text]
    if {[llength $list] != $count} {
        utl::error FLW 142 "$report: [llength $list] of its $count violations parsed."
    }
    return [lsort $list]
}

# The signal nets, clock nets left out, of every cell within radius um
# of one of the boxes (in um)
proc neighbour_nets {block boxes radius} {
    set reach [$block micronsToDbu $radius]
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign [lmap value $box {$block micronsToDbu $value}] x0 y0 x1 y1
            if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach
                || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                    dict set nets $net 1
                }
            }
            break
        }
    }
    return [dict keys $nets]
}

# The reroute step needs no timing: it routes the nets that the insert
# step left without wires.
set_thread_count 12
read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]
route_layers

# The detailed routing can end with a few violations that its last
# iterations no longer change (run rel2: 2 after 64 iterations), and the
# stage keeps its database. The nets that its report names lose their
# wires here and are routed again with the delay cells' nets.
set routed_report $reports/route_drc.rpt
if {![file exists $routed_report]} {
    utl::error FLW 143 "$routed_report, the detailed routing's violation report, is missing."
}
set left [violation_list $routed_report]
if {[llength $left] > 0} {
    set nets [violation_nets $block $routed_report]
    if {[llength $nets] == 0} {
        utl::error FLW 144 "$routed_report lists [llength $left] violations but names no net to route again."
    }
    utl::warn FLW 145 "The detailed routing left [llength $left] violations; [llength $nets] nets are routed again:\
                        [join [lmap net $nets {$net getName}] {, }]."
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[design_is_routed]} {
    utl::info FLW 123 "No net lacks its wires: the ECO has nothing to route."
    write_db $build_dir/eco_insert.odb
    exit
}

# The router can stop on DRT-1231 (a pin without an access point) at a
# register far from every new cell, whose net it reroutes around the
# new cells (run main6: u_schedule_table.g_entry[25].masks[78]_reg/SE).
# Such a net loses its wires and the routing starts again. It can also
# end with a few violations that its last iterations no longer change
# (run rel1: 16, around two delay cells and a net routed again after
# DRT-1231). The signal nets named by those violations then lose their
# wires, a clock or supply net only where no other net is named, and
# the routing starts again. In run rel1 a second routing of the named
# nets gave the same 16 violations on the same nets, so when an attempt
# repeats the violations, or the pin, of the one before it, the signal
# nets of every cell within reach of them lose their wires as well,
# reach growing by reach_step each time: the router then has the room
# around the pins that the repeated attempt lacked. At most six attempts.
set reach_step 0.5
set reach 0.0
set last $left
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $reports/eco_route_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0 || $attempt == 6} {
            utl::error FLW 121 "The ECO's detailed routing stopped: $message"
        }
        set reach [expr {$pins eq $last ? $reach + $reach_step : 0.0}]
        set last $pins
        set nets [dict create]
        set boxes {}
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            dict set nets $net 1
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                               {$block dbuToMicrons $value}]
        }
        if {$reach > 0} {
            foreach net [neighbour_nets $block $boxes $reach] {
                dict set nets $net 1
            }
        }
        utl::warn FLW 122 "Attempt $attempt: [join [lmap {line pin} $pins {set pin}] {, }] without access point;\
                            [dict size $nets] nets are routed again (reach $reach um):\
                            [join [lmap net [dict keys $nets] {$net getName}] {, }]."
        foreach net [dict keys $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        continue
    }
    set violations [detailed_route_num_drvs]
    if {$violations == 0 || $attempt == 6} {
        break
    }
    set found [violation_list $reports/eco_route_drc.rpt]
    set reach [expr {$found eq $last ? $reach + $reach_step : 0.0}]
    set last $found
    set nets [dict create]
    foreach net [violation_nets $block $reports/eco_route_drc.rpt] {
        dict set nets $net 1
    }
    if {$reach > 0} {
        foreach net [neighbour_nets $block [lmap item $found {lindex $item 1}] $reach] {
            dict set nets $net 1
        }
    }
    if {[dict size $nets] == 0} {
        utl::error FLW 135 "$violations violations, but $reports/eco_route_drc.rpt names no net to route again."
    }
    utl::warn FLW 136 "Attempt $attempt: $violations violations; [dict size $nets] nets are routed again\
                        (reach $reach um): [join [lmap net [dict keys $nets] {$net getName}] {, }]."
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set violations [detailed_route_num_drvs]
utl::info FLW 119 "The ECO's detailed routing left $violations violations."
if {$violations > 0 || ![design_is_routed]} {
    write_db $build_dir/eco_insert_failed.odb
    utl::error FLW 120 "The ECO's detailed routing is not clean (eco_insert_failed.odb)."
}
write_db $build_dir/eco_insert.odb
exit
