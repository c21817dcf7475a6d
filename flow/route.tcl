# ======================================================================
# route.tcl
# Global routing with repair, then detailed routing
# ======================================================================

source flow/config.tcl
source flow/common.tcl

source flow/clock_trim.tcl

# ROUTE_STEP=global reads cts.odb and writes grt_repair.odb, with the
# slow corner alone: routing and repair for slew and setup. ROUTE_STEP=split
# reads it and writes grt_split.odb: the split of crowded clock nets.
# ROUTE_STEP=trim reads that and writes grt.odb, with the slow corner
# alone: the clock trim on the global routes and setup repair.
# ROUTE_STEP=hold reads grt.odb and writes grt_hold.odb, with the slow
# and the fast corner: hold repair that sees setup at SS. ROUTE_STEP=
# hold_fast reads that and writes grt_hold_fast.odb, with the fast corner
# alone; ROUTE_STEP=hold_shift and hold_shift_slow (SDC_FILE=
# constraints/shift.sdc) write grt_hold_shift.odb and
# grt_hold_shift_slow.odb: hold repair in shift mode at FF, then at SS.
# ROUTE_STEP=close writes grt_close.odb, with the slow corner: hold and
# then setup at SS, the last repair on the global routes. ROUTE_STEP=detail
# reads grt_close.odb and writes routed.odb. Each is a session of its
# own, so that a change to a later step does not repeat the earlier ones,
# and so that the clock trim times one corner alone: with both loaded, a
# divided clock takes part of its latency up to its gate from the other
# corner, which hid 299 hold misses at FF from the repair of run main3
# and would move the trim (runs/route.rst, section 3).
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$route_step ni {global split trim hold hold_fast hold_shift hold_shift_slow close detail trunks}} {
    utl::error FLW 80 "ROUTE_STEP must be global, split, trim, hold, hold_fast, hold_shift, hold_shift_slow, close, detail or trunks, not $route_step."
}

# Every repair of timing is followed by one of slew and capacitance, with
# a fifth of the limits in hand and nets cut at 60 um: in run main4 no
# step after the trim ran it, and a u_row_queue net (place5202, 53 loads)
# came out at 398 ps against 320 (runs/route.rst, section 11).
# Case analysis holds scan_en and scan_mode in every mode, so their nets
# carry no transition and repair_design skips them; sign-off's electrical
# check still judges them, and in run main5 the scan enable of the
# half-rate clock gate came out at 329.6 ps against 320 at SS after the
# hold buffers (runs/route.rst, section 13). The case analysis is lifted
# for the repair and set again to the mode's values.
proc repair_electrical {{wire_cut 1}} {
    global sdc_file
    set held [get_ports {scan_en scan_mode}]
    set value [expr {[string match *shift.sdc $sdc_file] ? 1 : 0}]
    set length [expr {$wire_cut ? "-max_wire_length 60" : ""}]
    unset_case_analysis $held
    repair_design -slew_margin 20 -cap_margin 20 {*}$length
    set_case_analysis $value $held
}

# ----------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------

# Centre-line length of a net's global route, in um: a guide box is one
# global-routing cell wide, so it adds its long side less its short side,
# and a via box adds nothing.
proc guide_length {block net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# Rectilinear minimum spanning tree of a net's pins, in um
proc pin_tree_length {block net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    if {[llength $points] < 2} {
        return 0.0
    }
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set total 0
    while {[llength $outside] > 0} {
        set best -1
        set best_index 0
        set index 0
        foreach point $outside {
            lassign $point x y
            foreach other $inside {
                lassign $other ox oy
                set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        incr total $best
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return [expr {double($total) / [$block getDbUnitsPerMicron]}]
}

# The clock trunk nets of min_span um or more are routed again on their
# own, without the signal nets, at the end of each session on the global
# routes, so that their routes do not depend on the signals' congestion
# and detailed routing follows them. In run rel2 the port hand-off tree's
# level-1 net (four loads at the west, east and south edges) was routed
# around the macro field, and the incremental routing of the repair put
# it on M4 and M5 below its clock layers: 396 um of guides against a pin
# tree of 348 um, where routed on its own it takes 294 um on M6 and M7.
# Its far leaves came out late at TT and FF, and sign-off failed port
# skew (54.9 and 63.8 ps against 44.4) and the slew of its west load (341
# ps against 320). On rel2's repaired global routes at SS, routing the
# 269 trunk nets of 20 um or more on their own took that load from 424 to
# 104 ps of slew and from 336 to 228 ps of arrival, and all 269 from
# 22,451 to 21,149 um of guides (runs/route.rst, section 28). The
# router's own layer choice stands: nets with a register's or a clock
# gate's clock pin take the signal layers, and so did one hand-off net
# of buffers alone (clknet_1_0_0_clock_handoff6306, on M4 and M5 at 343
# um against a pin tree of 373 um). This replaces the
# guides in the database only, so it runs on each stage's written
# database, in a session of its own (route_trunks_in_session below).
#
# Routed together, the trunks still compete for M6 and M7 near the tree
# roots, and a trunk of buffers alone can come out on M4 and M5 in one
# session and on M6 and M7 in the next. In run rel6 the clk_core drive
# net (clock_core_drive6310, from the root at the south edge to the
# roots of the core register and hand-off trees) ran 122 um on M5 after
# the repair and split steps and on M6 and M7 from the trim step on. The
# trim read the core register leaves on the M5 route, 25 ps later than
# rel5's (356.4 against 330.3 ps in the mean) and gave them no trim
# buffer; the clock report on the close step's database read core skew
# at 88.8 ps at SS (limit 80), with the net back on M6 and M7
# (runs/route.rst, section 32). A route of one net alone depends on its
# pins and the obstructions only, so every trunk that the joint route
# leaves with more than low_limit um of guides on M2 to M5 is routed
# once more by itself. On rel6's repaired routes 32 of 56 such trunks,
# the drive net among them, came out on M6 and M7, and their length on
# M2 to M5 fell from 3,834 to 2,283 um (four of the rest took a little
# more); the split step on them gave 34 of 57 and 3,097 to 1,559 um. The
# rest keep the router's own layer choice, as above.
proc low_layer_length {block net} {
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {M2 M3 M4 M5}} {
            continue
        }
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

proc route_low_trunks_singly {block nets low_limit} {
    set low {}
    foreach net $nets {
        set length [low_layer_length $block $net]
        if {$length > $low_limit} {
            lappend low [list $net $length]
        }
    }
    set before 0.0
    set after 0.0
    set lifted 0
    foreach item $low {
        lassign $item net length
        grt::add_net_to_route $net
        global_route -congestion_iterations 100
        set routed [low_layer_length $block $net]
        set before [expr {$before + $length}]
        set after [expr {$after + $routed}]
        if {$routed <= $low_limit} {
            incr lifted
        }
    }
    utl::info FLW 151 [format "%d clock trunk nets had more than %.0f um of guides on M2 to M5, %.0f um in all; routed one by one, %d came off and %.0f um stay." \
        [llength $low] $low_limit $before $lifted $after]
}

proc long_trunks {block min_span} {
    set nets {}
    foreach net [clock_trunk_nets $block] {
        if {[net_span $block $net] >= $min_span} {
            lappend nets $net
        }
    }
    return $nets
}

proc route_trunks_alone {block min_span ratio} {
    set nets [long_trunks $block $min_span]
    set before [lmap net $nets {guide_length $block $net}]
    if {[llength $nets] == 0} {
        utl::info FLW 146 "No clock trunk net spans $min_span um or more."
        return
    }
    foreach net $nets {
        grt::add_net_to_route $net
    }
    global_route -congestion_iterations 100
    set total_before 0.0
    set total_after 0.0
    set total_tree 0.0
    set changed 0
    set long 0
    foreach net $nets length $before {
        set routed [guide_length $block $net]
        set tree [pin_tree_length $block $net]
        set total_before [expr {$total_before + $length}]
        set total_after [expr {$total_after + $routed}]
        set total_tree [expr {$total_tree + $tree}]
        if {abs($routed - $length) > max(5.0, 0.1 * $length)} {
            incr changed
            utl::info FLW 147 [format "Trunk %s: %.1f um of guides, %.1f um routed on its own; pin tree %.1f um." \
                [$net getName] $length $routed $tree]
        }
        if {$routed > $ratio * $tree} {
            incr long
        }
    }
    utl::info FLW 148 [format "%d clock trunk nets routed on their own: %.0f um of guides before, %.0f um after, pin trees %.0f um; %d changed by more than a tenth, %d still longer than %.2f times their pin tree." \
        [llength $nets] $total_before $total_after $total_tree $changed $long $ratio]
}

# The trunk routes of a stage's database, in two sessions of their own
# (ROUTE_STEP=trunks), each of which reads the database, routes and
# writes it again: the trunks together, then the low ones one by one. A
# global route after the joint one, in the same session, ended with a
# segmentation fault in the router's net reading (GlobalRouter::findNets),
# both in the split step's session and in a session that had only read
# the split step's database; routes of single nets one after another in
# a session that had only read it did not (runs/route.rst, section 32).
proc route_trunks_in_session {odb} {
    set step $::env(ROUTE_STEP)
    set ::env(ROUTE_STEP) trunks
    set ::env(TRUNK_ODB) $odb
    foreach phase {together singly} {
        set ::env(TRUNK_PHASE) $phase
        set failed [catch {exec openroad -no_splash -exit -threads 12 flow/route.tcl >@ stdout 2>@ stderr} message]
        if {$failed} {
            break
        }
    }
    set ::env(ROUTE_STEP) $step
    unset ::env(TRUNK_ODB) ::env(TRUNK_PHASE)
    if {$failed} {
        utl::error FLW 152 "The trunk routing session ($phase) on $odb failed: $message"
    }
}

# ----------------------------------------------------------------------
# Routing halo on the banks' pin edges
# ----------------------------------------------------------------------

# The banks' pins are M4 squares on one edge, and their obstructions cover
# M1 to M4 up to that edge. The global router treated the gcell column
# across the pin edge (0.38 um of it outside the bank) as open M3 and
# guided vertical runs up it: in run rel4, net4264 (addr_in[6] of banks 0
# and 1 of set 0) ran 43 um along bank 0's edge on M3 tracks from 29 to
# 497 nm off it, among the pin stubs of that edge, and the M2 enclosure of
# its via at 29 nm stood 15 nm from the bank's M2 obstruction; 64
# iterations of detailed routing left that spacing violation (runs/
# route.rst, section 31). M2 and M3 are obstructed in a strip, width um
# wide (0.3 um: the gcell column across the edge keeps 0.08 um of M3), along
# every bank edge that holds signal pins, so that the global routes climb
# in the 2 um placement halo beside it and no M2 or M3 shape meets the
# bank's edge; the pins are reached on M4, which stays open.
proc macro_pin_edge_halos {block width} {
    set tech  [ord::get_db_tech]
    set strip [$block micronsToDbu $width]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set sides {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} { lappend sides west }
            if {[$pin xMax] == [$box xMax]} { lappend sides east }
            if {[$pin yMin] == [$box yMin]} { lappend sides south }
            if {[$pin yMax] == [$box yMax]} { lappend sides north }
        }
        foreach side [lsort -unique $sides] {
            switch $side {
                west  { set area [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] }
                east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] }
                south { set area [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] }
                north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] }
            }
            foreach layer {M2 M3} {
                odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area
            }
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 150 "No bank edge with signal pins was found for the routing halo."
    }
    utl::info FLW 149 [format "Routing halo of %.2f um on M2 and M3 along %d bank pin edges." $width $count]
}

# Detailed routing is most of the run time and scales with threads; the
# count is fixed so that runs repeat exactly (12 from run main6; 8
# before).
set_thread_count 12

if {$route_step eq "trunks"} {

    # The trunk routes of one stage's database (route_trunks_in_session)
    load_design $::env(TRUNK_ODB) {slow}
    route_layers
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    if {![grt::have_routes]} {
        utl::error FLW 153 "$::env(TRUNK_ODB) holds no global routes."
    }
    switch $::env(TRUNK_PHASE) {
        together { route_trunks_alone $block 20.0 1.1 }
        singly   { route_low_trunks_singly $block [long_trunks $block 20.0] 5.0 }
        default  { utl::error FLW 154 "TRUNK_PHASE must be together or singly, not $::env(TRUNK_PHASE)." }
    }
    write_db $build_dir/$::env(TRUNK_ODB)

} elseif {$route_step eq "global"} {

    load_design cts.odb {slow}
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    macro_pin_edge_halos $block 0.3

    # ----------------------------------------------------------------------
    # Layers and the trunk rule
    # ----------------------------------------------------------------------

    route_layers

    # Trunk nets that span 20 um or more were meant to get double spacing
    # on M6 and M7 against coupling. Of the 1,301 trunk nets of run main3,
    # 1,033 span under 5 um: the trim buffers' stubs next to a leaf. A rule
    # of double spacing on every layer (-spacing {*2}) kept global routing
    # in overflow for 38 extra iterations on all trunks and for 19 on these
    # 197 (runs/route.rst, section 2). Double width was dropped: on these
    # RECTONLY layers a wide wire that meets a narrow via or pin left
    # thousands of markers that the router did not clear.
    # The rule below does not apply: create_ndr reads {M6:0.064 M7:0.064}
    # as one layer range with the value "M7:0.064", warns, and leaves the
    # rule at the default width and spacing on every layer, so the trunks
    # route as with no rule, in every run since section 2. Written as
    # {M6 0.064 M7 0.064}, the first global route of run rel5's tree was
    # still in overflow after 40 extra iterations (section 31). It is kept
    # as it stands until a run decides between the two.
    set trunk_span 20.0
    create_ndr -name clock_trunk -spacing {M6:0.064 M7:0.064}
    set trunks [clock_trunk_nets $block]
    set ruled 0
    foreach net $trunks {
        $net setSigType CLOCK
        if {[net_span $block $net] >= $trunk_span} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr ruled
        }
    }
    utl::info FLW 81 "[llength $trunks] clock trunk nets, $ruled of them with the spacing rule."

    # ----------------------------------------------------------------------
    # Global routing
    # ----------------------------------------------------------------------

    global_route \
        -congestion_iterations 100 \
        -congestion_report_file $reports/grt_congestion.rpt \
        -verbose
    estimate_with_sdc
    report_corner_slack groute {slow}
    report_tns

    # ----------------------------------------------------------------------
    # Repair on the global routes
    # ----------------------------------------------------------------------

    # New and resized cells are placed and routed incrementally. Slew and
    # capacitance keep a fifth of their limits in hand and nets are cut at
    # 60 um, as at the tree stage: the routed schedule table's scan and
    # select nets of run main3 came out up to 488.6 ps where the global
    # routes read under 454.5 ps (runs/route.rst, section 8).
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -repair_tns 100 -max_passes 4
    repair_electrical
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corner_slack grepair {slow}
    report_tns
    write_db $build_dir/grt_repair.odb
    route_trunks_in_session grt_repair.odb

} elseif {$route_step eq "split"} {

    # ----------------------------------------------------------------------
    # Trunk split on the global routes
    # ----------------------------------------------------------------------

    # Nets above the leaves with more than 16 buffers are split
    # (split_trunks); copies join the supply nets. The nets of the upper
    # levels are wide by design: split by width as well, the copies put
    # their long input wires on the levels above, and every leaf read 70
    # to 160 ps later (runs/route.rst, section 9). A session of its own,
    # because a second incremental routing in one session stopped the
    # next buffer insertion (EST-0104).
    load_design grt_repair.odb {slow}
    route_layers
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    if {![grt::have_routes]} {
        utl::error FLW 89 "grt_repair.odb holds no global routes."
    }
    estimate_with_sdc
    detailed_placement
    global_route -start_incremental
    split_trunks $block 16 1000.0
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_corner_slack gsplit {slow}
    write_db $build_dir/grt_split.odb
    route_trunks_in_session grt_split.odb

} elseif {$route_step eq "trim"} {

    # ----------------------------------------------------------------------
    # Clock trim on the global routes
    # ----------------------------------------------------------------------

    load_design grt_split.odb {slow}
    route_layers
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    if {![grt::have_routes]} {
        utl::error FLW 130 "grt_split.odb holds no global routes."
    }
    estimate_with_sdc

    # The tree stage trims on clock wires estimated on M5. Routed, the
    # trunks of run main3 ran on M6 and M7 and its half tree came out 43 ps
    # early (runs/route.rst, section 7); the global routes had read 25 ps
    # of that, and detailed routing took 18 ps more. Each branch is trimmed
    # again here to its kept target, with an allowance for the rest of the
    # drift, in one round: a second incremental routing in one session
    # stopped the next buffer insertion (EST-0104).
    # The allowance is by group, from run rel3's sinks at SS, global
    # routes of the close step against the extracted final database
    # (runs/route.rst, section 29): with the trunk nets routed on their
    # own, the core group (350) came out 1.4 ps later in the mean, the
    # hand-off group (385) 2.1 ps earlier, the port hand-off group (380)
    # 8.2 ps later, the half group 11.8 ps earlier and the quarter group
    # 1.3 ps later. Run main7's allowances (core 19, hand-off 10, port
    # hand-off 10, half 0, quarter 5) measured the drift of trunks that
    # detailed routing took another way than their guides; with them run
    # rel3 ended with the clk_core mean at 373.4 ps (350 +- 5%) and the
    # clk_half mean at 397.9 ps (420 +- 5%). Each allowance aims the
    # group's mean 1 to 2 ps above its target after the drift; the port
    # hand-off group takes none, since its drift alone puts it 8 ps up.
    # The core group takes 5, not 1: trimmed from rel3's split routes with
    # 1, the close step read the clk_core mean at 358.7 ps and core skew
    # at 74.7 ps at SS (against 372.7 and 51.1 with 19), since the core
    # group then sits about 35 ps below the hand-off groups. Between those
    # two reads, 5 puts the mean near 362 ps (limit 367.5) and the skew
    # near 70 ps (limit 80, which detailed routing moved by 2 ps in rel3).
    set trim_prefix   clock_gtrim
    set trim_count    0
    set trim_buffer   BUFx4_ASAP7_75t_L
    set trim_steps    {driver 28.0 sinks 40.0}
    set trim_allowance {
        "clk_core 350"     5
        "clk_core 380"     0
        "clk_core 385"     4
        "clk_half 410"    13
        "clk_quarter 420"  1
        default           15
    }
    # insert_buffer legalizes each new buffer, which needs the detailed
    # placer's grid: a first detailed_placement builds it.
    detailed_placement

    set branches [stored_branches $block]
    if {[llength $branches] == 0} {
        utl::error FLW 86 "grt_split.odb keeps no clock targets."
    }
    report_branch_means $branches
    global_route -start_incremental
    set trimmed [trim_branches $branches $trim_buffer $trim_steps 1 $trim_allowance {}]
    utl::info FLW 87 "$trimmed trim buffers on the global routes."

    # The trim moves capture and launch edges, so setup is repaired again,
    # with 10 ps in hand for the hold buffers and detailed routing (run
    # main4 lost 30 ps of setup at SS across its hold step and 12 ps more
    # in routing). Buffers are not removed here: in run main4 this repair
    # removed 2, and the slew repair of the earlier steps is not undone.
    # Wires are cut at 60 um ahead of the setup repair, not after it: in
    # the first trim of run main6 the repair reached +10.1 ps, and the 710
    # buffers that the cut then put on 572 nets took setup to -99.7 ps.
    repair_electrical
    repair_timing -setup -setup_margin 10 -skip_buffer_removal -repair_tns 100 -max_passes 2
    repair_electrical 0
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_trim.rpt

    global_connect
    estimate_parasitics -global_routing
    report_branch_means $branches

    # Fine trim by flavour (clock_trim.tcl), on the global routes of every
    # new buffer; the swaps keep footprints and pins.
    fine_trim [stored_branches $block] $trim_allowance
    estimate_parasitics -global_routing
    report_corner_slack gtrim {slow}
    report_tns
    report_branch_means $branches
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # ASAP7's technology LEF has no antenna rules, so this finds nothing
    # to repair; it stays so that a kit with rules is repaired here.
    repair_antennas
    check_antennas

    write_db $build_dir/grt.odb
    route_trunks_in_session grt.odb

} elseif {$route_step in {hold hold_fast hold_shift hold_shift_slow close}} {

    # ----------------------------------------------------------------------
    # Hold repair on the global routes
    # ----------------------------------------------------------------------

    # hold: SS and FF loaded, so that a hold buffer is placed only where
    # setup at SS keeps 10 ps. In run main4 hold was repaired with FF alone
    # and setup at SS went from -2.3 to -32.4 ps across that step
    # (runs/route.rst, section 10). With two corners, the divided clocks'
    # latency up to their gates mixes the corners and hides some crossing
    # misses at FF, so hold_fast repairs what is left with FF alone, and
    # hold_shift does the same in shift mode, where the scan paths are
    # timed (sign-off read -7.7 ps of hold at FF in shift mode in run main4).
    # hold_shift_slow repairs shift mode at SS: run main5 had no session
    # of that mode and corner, and sign-off read -21.0 ps at SS on a scan
    # path (u_splitter.mask[16]_reg/SI; runs/route.rst, section 13).
    # close repairs hold at SS in func mode and then setup at SS, keeping 10
    # ps in hand and removing no buffer: in run main5 the hold sessions
    # took setup at SS from -25.2 to -58.3 ps, and nothing repaired it
    # before detailed routing.
    #
    # Margins: sign-off of run main5 read hold 11.8 ps short at FF where
    # the FF session had left +4.4 ps with 5 in hand, so the FF sessions
    # keep 8 ps in hand. A first try of run main6 kept 10 ps in the
    # two-corner session and 15 at FF: it added 1,951 and 1,425 buffers
    # (run main5: 981 and 7), setup went to -145.8 ps at SS and -26.7 ps
    # at FF, and the run was stopped.
    set steps {
        hold            {grt.odb                 grt_hold.odb            {slow fast} 5}
        hold_fast       {grt_hold.odb            grt_hold_fast.odb       {fast}      8}
        hold_shift      {grt_hold_fast.odb       grt_hold_shift.odb      {fast}      8}
        hold_shift_slow {grt_hold_shift.odb      grt_hold_shift_slow.odb {slow}      5}
        close           {grt_hold_shift_slow.odb grt_close.odb           {slow}      5}
    }
    lassign [dict get $steps $route_step] input output corners hold_margin
    set shift_step [expr {$route_step in {hold_shift hold_shift_slow}}]
    if {$shift_step != [string match *shift.sdc $sdc_file]} {
        utl::error FLW 93 "$route_step and SDC_FILE=$sdc_file do not match: the shift steps take constraints/shift.sdc, the others constraints/func.sdc."
    }
    load_design $input $corners
    route_layers
    set block [ord::get_db_block]
    if {![grt::have_routes]} {
        utl::error FLW 88 "$input holds no global routes."
    }
    estimate_with_sdc
    report_corner_slack ${route_step}_in $corners
    detailed_placement

    global_route -start_incremental
    set margins [expr {$route_step eq "hold" ? "-setup_margin 10" : ""}]
    unset_dont_use $hold_cells
    if {[catch {repair_timing -hold -hold_margin $hold_margin {*}$margins -max_buffer_percent 10} message]} {
        utl::warn FLW 82 "Hold repair stopped: $message"
    }
    set_dont_use $hold_cells
    # The shift steps leave slew and wire length to the func steps. In
    # run main6 the cut in shift mode found 170 nets that the func step
    # before it had not cut, and the incremental routing of its 247
    # buffers ran 25 minutes without finishing.
    if {!$shift_step} {
        repair_electrical
    }

    # Setup after the wire cuts, and slew and capacitance after it without
    # them, as in the trim
    if {$route_step eq "close"} {
        repair_timing -setup -setup_margin 10 -skip_buffer_removal -repair_tns 100 -max_passes 4
        repair_electrical 0
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_$route_step.rpt

    global_connect
    estimate_parasitics -global_routing
    report_corner_slack ${route_step}_out $corners
    report_tns
    if {$route_step eq "close"} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -format end -group_path_count 20
        report_checks -path_delay min -format end -group_path_count 20
    }
    write_db $build_dir/$output
    route_trunks_in_session $output

} else {

    load_design grt_close.odb {slow}
    route_layers
    set block [ord::get_db_block]
    if {![grt::have_routes]} {
        utl::error FLW 83 "grt_close.odb holds no global routes."
    }

    # ----------------------------------------------------------------------
    # Detailed routing
    # ----------------------------------------------------------------------

    # A violation report every fourth iteration, so that a routing that
    # converges slowly shows where its violations lie while it runs: run
    # rel5 stood at 143 after 23 iterations and 169 minutes, and the
    # router writes its report only at the end (runs/route.rst, section
    # 31). The option is documented as a report alone; that a run with it
    # repeats a run without it exactly has not been checked.
    detailed_route \
        -output_drc $reports/route_drc.rpt \
        -drc_report_iter_step 4 \
        -droute_end_iter 64 \
        -verbose 1

    check_antennas
    set violations [detailed_route_num_drvs]
    utl::info FLW 84 "Detailed routing left $violations violations."
    if {![design_is_routed]} {
        utl::error FLW 85 "Some nets are not routed."
    }

    write_db $build_dir/routed.odb
}
