# ======================================================================
# eco_reroute.tcl
# Detailed routing of the ECO's delay cells
# ======================================================================
#
# eco_placed.odb -> eco_insert.odb: the insert step of flow/eco.tcl left
# the nets of its delay cells without wires; they are routed here, with
# every other wire kept. The step needs no timing.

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

# The reroute step needs no timing: it routes the nets that the insert
# step left without wires.
set_thread_count 12
read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]
route_layers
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
# the routing starts again, at most six attempts in all.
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
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            utl::warn FLW 122 "Attempt $attempt: $pin has no access point, [$net getName] is routed again."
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
    set nets [violation_nets $block $reports/eco_route_drc.rpt]
    if {[llength $nets] == 0} {
        utl::error FLW 135 "$violations violations, but $reports/eco_route_drc.rpt names no net to route again."
    }
    utl::warn FLW 136 "Attempt $attempt: $violations violations; [llength $nets] nets are routed again:\
                        [join [lmap net $nets {$net getName}] {, }]."
    foreach net $nets {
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
