# ======================================================================
# eco.tcl
# Flavour swaps and delay cells on the routed database
# ======================================================================
#
# The last setup and hold misses after detailed routing are repaired by
# swapping cells to a faster or slower flavour of the same cell. Flavours
# share their footprint and pins, so no cell moves and no wire changes;
# the extraction of routed.odb stays valid apart from pin capacitance.
# Hold misses that no swap can take (scan chain links with no cell between
# two flops) get delay cells in the insert step, the only step that moves
# cells and wires.
#
# ECO_STEP, each a session with one corner and one mode, as sign-off
# times them:
#   clock       routed.odb     -> eco_clock.odb  SS, func: clock buffers
#                                 of port registers far from the clk_core
#                                 mean, and the upper buffers of a divided
#                                 domain far from its target, one flavour
#                                 faster or slower
#   setup       eco_clock.odb  -> eco_setup.odb  SS, func: faster flavours,
#                                 5 ps in hand, on failing setup paths (repair_timing,
#                                 move vt_swap); lists every cell on a
#                                 path with less than 40 ps of setup slack
#   hold_slow   eco_setup.odb  -> eco_hold_slow.odb   SS, func
#   hold_fast   eco_hold_slow.odb -> eco_hold_fast.odb FF, func
#   hold_shift  eco_hold_fast.odb -> eco_hold_shift.odb FF, shift
#   hold_shift_slow eco_hold_shift.odb -> eco_swaps.odb  SS, shift
#                                 (both SDC_FILE=constraints/shift.sdc)
#   apply       routed.odb and eco_swaps.odb -> eco.odb: every swap of
#               the steps above, made on the routed database
#   insert      eco.odb -> eco_placed.odb  SS, func: delay cells in front
#               of the hold endpoints that the swaps left, placed with
#               every other cell locked; their nets lose their wires
# The detailed routing of the delay cells' nets, eco_placed.odb ->
# eco_insert.odb, is flow/eco_reroute.tcl.
# The hold steps swap cells on failing hold paths to the next slower
# flavour (SLVT to LVT to RVT), never a cell of the setup list, and list
# the endpoints still under the insert step's target.

source flow/config.tcl
source flow/common.tcl
set_thread_count 4

set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "setup"}]

# The swaps are made again on a private copy of the routed database,
# which no tool observes. In the timing sessions the global router's
# callbacks drop the detailed wires of every net of a swapped cell (run
# main6: 57 nets open at sign-off's LVS, 101 without parasitics), while a
# swap changes no pin or wire.
if {$eco_step eq "apply"} {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $build_dir/routed.odb
    set swaps [odb::dbDatabase_create]
    odb::read_db $swaps $build_dir/eco_swaps.odb
    set block [[$routed getChip] getBlock]
    set count 0
    foreach inst [[[$swaps getChip] getBlock] getInsts] {
        set target [$block findInst [$inst getName]]
        if {$target eq "NULL"} {
            utl::error FLW 105 "[$inst getName] is not in routed.odb: the swap steps must add no cell."
        }
        set master [[$inst getMaster] getName]
        if {[[$target getMaster] getName] eq $master} {
            continue
        }
        set twin [$routed findMaster $master]
        if {$twin eq "NULL" || [$twin getWidth] != [[$target getMaster] getWidth]} {
            utl::error FLW 106 "[$inst getName] cannot take $master in place."
        }
        $target swapMaster $twin
        incr count
    }
    utl::info FLW 107 "$count swaps made on the routed database."
    odb::write_db $routed $build_dir/eco.odb
    exit
}
set steps {
    clock      {routed.odb        eco_clock.odb     slow func}
    setup      {eco_clock.odb     eco_setup.odb     slow func}
    hold_slow  {eco_setup.odb     eco_hold_slow.odb slow func}
    hold_fast  {eco_hold_slow.odb eco_hold_fast.odb fast func}
    hold_shift {eco_hold_fast.odb eco_hold_shift.odb fast shift}
    hold_shift_slow {eco_hold_shift.odb eco_swaps.odb slow shift}
    insert     {eco.odb           eco_placed.odb    slow func}
}
if {![dict exists $steps $eco_step]} {
    utl::error FLW 133 "ECO_STEP must be one of [dict keys $steps], not $eco_step."
}
lassign [dict get $steps $eco_step] input output corner mode
if {![string match *$mode.sdc $sdc_file]} {
    utl::error FLW 134 "ECO_STEP $eco_step times $mode mode, but SDC_FILE is $sdc_file."
}
set critical_file $reports/eco_setup_critical.txt
set setup_margin 40.0

# Hold slack that the swaps and delay cells aim for, in ps by corner.
# Sign-off also times TT, which no step here loads, and read 4.3 ps of
# hold miss there against 9.3 at SS in run main6.
set hold_target [dict create slow 4.0 fast 2.0]

# Parasitics of the routed database, then the SDC again so that port
# budgets count from the register that sign-off picks, then the SPEF
# again, since a load set after it is timed wrongly until it is read.
load_design $input [list $corner]
set_propagated_clock [all_clocks]
set spef $build_dir/routed.spef
read_spef -corner $corner $spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
set block [ord::get_db_block]
report_corner_slack eco_${eco_step}_in [list $corner]
report_tns
set check [expr {$eco_step eq "setup" ? "max" : "min"}]
if {$eco_step eq "insert"} {
    route_layers
}
report_checks -path_delay $check -format end -group_path_count 12

# A swap calls the global router's callbacks, which need its incremental
# mode (without it, swapMaster stopped OpenROAD with signal 11).
global_route -start_incremental

# Flavour twins: _ASAP7_75t_SL, _L and _R in order of speed.
set flavours {SL L R}
proc twin {master step} {
    global flavours
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem tag]} {
        return ""
    }
    set index [expr {[lsearch -exact $flavours $tag] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set name $stem[lindex $flavours $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# Cells on the data part of a path: every instance whose output pin the
# path passes, with the launching register where with_launch is set. A
# scan chain link has no other cell, and a slower flavour of its
# launching register is its only swap.
proc path_cells {path_end {with_launch 0}} {
    set cells {}
    if {$with_launch} {
        # An input port starts a path with no launching register.
        set start [get_property $path_end startpoint]
        if {![catch {sta::sta_to_db_inst [get_cells -of_objects $start]} inst]
            && $inst ne "NULL"
            && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend cells [$inst getName]
        }
    }
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        # An output port ends a path with no cell of its own.
        if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend cells [$inst getName]
    }
    return $cells
}

proc swap_to {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
}

if {$eco_step eq "insert"} {

    # ------------------------------------------------------------------
    # Insert: delay cells in front of the hold endpoints left
    # ------------------------------------------------------------------

    # Each endpoint needs the largest shortfall of the four hold steps,
    # per corner. Only SS is timed here, so the FF delay of a cell is
    # taken as 0.4 of its SS delay (BUFx2 RVT from the Liberty tables at
    # light load reads about 0.45).
    set needs [dict create]
    foreach step {hold_slow hold_fast hold_shift hold_shift_slow} {
        set path $reports/eco_hold_left_$step.txt
        if {![file exists $path]} {
            utl::error FLW 114 "$path is missing: run ECO_STEP=$step first."
        }
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {$line eq "" || [string match #* $line]} {
                continue
            }
            lassign $line pin slack step_corner
            set need [expr {[dict get $hold_target $step_corner] - $slack}]
            set key [list $pin $step_corner]
            if {![dict exists $needs $key] || [dict get $needs $key] < $need} {
                dict set needs $key $need
            }
        }
        close $file
    }
    set endpoints [lsort -unique [lmap key [dict keys $needs] {lindex $key 0}]]
    utl::info FLW 115 "[llength $endpoints] hold endpoints for delay cells."

    # A delay cell may only go where SS setup has 60 ps to spare, which
    # covers four cells.
    set delay_cell BUFx2_ASAP7_75t_R
    set setup_room 60.0
    set fast_share 0.4
    set new_cells {}
    set touched_nets {}
    set skipped 0
    proc endpoint_slack {pin delay} {
        set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay \
                                  -group_path_count 1] 0]
        if {$path_end eq ""} {
            return 1e6
        }
        return [get_property $path_end slack]
    }
    # Run rel1 put its delay cells at their endpoints, in rows packed
    # with the hold buffers of the route stage and beside the M5 supply
    # straps, whose via stacks take M3 at every rail. The legalizer then
    # moved one of them 6 um, and their detailed routing kept 16
    # violations (shorts on M2 to M5, M3 spacing to VSS) that 64
    # iterations and a second routing of every named net left unchanged
    # (runs/route.rst, section 25). Each delay cell therefore goes into a
    # free gap of a row within spot_reach of its endpoint, with pad_sites
    # free on each side. Among the gaps, the score is the cell area share
    # of the 3 x 3 bins of bin_size around the spot, plus strap_cost where
    # the cell and its padding come within 0.2 um of an M5 strap, plus
    # 0.01 for each um from the endpoint.
    set bin_size   1080
    set spot_reach 15.0
    set strap_cost 0.25
    set pad_sites  2
    set core [$block getCoreArea]
    set grid_x0 [$core xMin]
    set grid_y0 [$core yMin]
    set bins_x [expr {([$core xMax] - $grid_x0 + $bin_size - 1) / $bin_size}]
    set bins_y [expr {([$core yMax] - $grid_y0 + $bin_size - 1) / $bin_size}]
    set used [dict create]
    proc add_used {x0 y0 x1 y1} {
        upvar #0 used used bin_size bin_size grid_x0 grid_x0 grid_y0 grid_y0
        for {set bx [expr {max(0, ($x0 - $grid_x0) / $bin_size)}]} \
            {$bx <= ($x1 - 1 - $grid_x0) / $bin_size} {incr bx} {
            set ox [expr {min($x1, $grid_x0 + ($bx + 1) * $bin_size) - max($x0, $grid_x0 + $bx * $bin_size)}]
            for {set by [expr {max(0, ($y0 - $grid_y0) / $bin_size)}]} \
                {$by <= ($y1 - 1 - $grid_y0) / $bin_size} {incr by} {
                set oy [expr {min($y1, $grid_y0 + ($by + 1) * $bin_size) - max($y0, $grid_y0 + $by * $bin_size)}]
                if {$ox > 0 && $oy > 0} {
                    dict incr used "$bx $by" [expr {$ox * $oy}]
                }
            }
        }
    }
    proc bin_share {bx by} {
        upvar #0 used used bin_size bin_size
        set area [expr {[dict exists $used "$bx $by"] ? [dict get $used "$bx $by"] : $bin_size * $bin_size}]
        return [expr {double($area) / ($bin_size * $bin_size)}]
    }

    # Rows, and the spans that cells, macros (with their halos, where the
    # database holds one) and placement blockages take in each row
    set row_list {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    # Rows are cut around the macros: several can share a y.
    set row_list [lsort -integer -index 0 $row_list]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set row_y0 [lindex $row_list 0 0]
    set spans [dict create]
    proc add_span {x0 y0 x1 y1} {
        upvar #0 spans spans row_y0 row_y0 row_height row_height
        add_used $x0 $y0 $x1 $y1
        for {set r [expr {max(0, ($y0 - $row_y0) / $row_height)}]} \
            {$row_y0 + $r * $row_height < $y1} {incr r} {
            dict lappend spans $r [list $x0 $x1]
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            add_span [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        } else {
            add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    # Bins that no row covers count as full (bin_share).
    foreach row $row_list {
        lassign $row ry rx0 rx1
        for {set bx [expr {($rx0 - $grid_x0) / $bin_size}]} {$bx <= ($rx1 - 1 - $grid_x0) / $bin_size} {incr bx} {
            set by [expr {($ry - $grid_y0) / $bin_size}]
            if {![dict exists $used "$bx $by"]} {
                dict set used "$bx $by" 0
            }
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend straps [list [expr {[$box xMin] - 200}] [expr {[$box xMax] + 200}]]
                }
            }
        }
    }
    set straps [lsort -unique $straps]

    # The best legal spot near (x, y) in dbu for a cell of width width:
    # {score share spot_x row_y}, or an empty list
    proc delay_cell_spot {x y width} {
        upvar #0 row_list row_list spans spans row_y0 row_y0 row_height row_height \
            spot_reach spot_reach strap_cost strap_cost straps straps pad_sites pad_sites \
            bin_size bin_size grid_x0 grid_x0 grid_y0 grid_y0
        set reach [expr {int($spot_reach * 1000)}]
        set best {}
        foreach row $row_list {
            lassign $row ry rx0 rx1 site
            if {abs($ry + $row_height / 2 - $y) > $reach} {
                continue
            }
            set r [expr {($ry - $row_y0) / $row_height}]
            set pad [expr {$pad_sites * $site}]
            set taken [lsort -integer -index 0 [expr {[dict exists $spans $r] ? [dict get $spans $r] : {}}]]
            set free_from $rx0
            foreach span [concat $taken [list [list $rx1 $rx1]]] {
                lassign $span s0 s1
                set gap_lo [expr {$free_from + $pad}]
                set gap_hi [expr {min($s0, $rx1) - $pad - $width}]
                if {$gap_hi >= $gap_lo} {
                    # The site in the gap nearest the endpoint
                    set spot [expr {max($gap_lo, min($gap_hi, $x - $width / 2))}]
                    set spot [expr {$rx0 + (($spot - $rx0 + $site - 1) / $site) * $site}]
                    if {$spot > $gap_hi} {
                        set spot [expr {$spot - $site}]
                    }
                    set distance [expr {(abs($spot + $width / 2 - $x) + abs($ry + $row_height / 2 - $y)) / 1000.0}]
                    if {$spot >= $gap_lo && $distance <= $spot_reach} {
                        set bx [expr {($spot + $width / 2 - $grid_x0) / $bin_size}]
                        set by [expr {($ry - $grid_y0) / $bin_size}]
                        set share 0.0
                        foreach dx {-1 0 1} {
                            foreach dy {-1 0 1} {
                                set share [expr {$share + [bin_share [expr {$bx + $dx}] [expr {$by + $dy}]] / 9.0}]
                            }
                        }
                        set score [expr {$share + 0.01 * $distance}]
                        foreach strap $straps {
                            lassign $strap t0 t1
                            if {$spot - $pad < $t1 && $spot + $width + $pad > $t0} {
                                set score [expr {$score + $strap_cost}]
                                break
                            }
                        }
                        if {$best eq "" || $score < [lindex $best 0]} {
                            set best [list $score $share $spot $ry]
                        }
                    }
                }
                set free_from [expr {max($free_from, $s1)}]
            }
        }
        return $best
    }

    foreach pin $endpoints {
        set slow_need [expr {[dict exists $needs [list $pin slow]] ? [dict get $needs [list $pin slow]] : 0.0}]
        set fast_need [expr {[dict exists $needs [list $pin fast]] ? [dict get $needs [list $pin fast]] : 0.0}]
        set setup [endpoint_slack $pin max]
        if {$setup < $setup_room} {
            utl::warn FLW 116 [format "%s: SS setup slack %.1f ps leaves no room for a delay cell." $pin $setup]
            incr skipped
            continue
        }
        set start [endpoint_slack $pin min]
        set added 0.0
        set count 0
        while {($added < $slow_need || $fast_share * $added < $fast_need) && $count < 4} {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [$iterm getAvgXY] found x y
            set width [[[ord::get_db] findMaster $delay_cell] getWidth]
            set spot [delay_cell_spot $x $y $width]
            if {$spot eq ""} {
                utl::error FLW 141 "$pin: no row within $spot_reach um has a gap for a delay cell."
            }
            lassign $spot score share sx sy
            set name eco_hold_[llength $new_cells]
            lappend touched_nets [[$iterm getNet] getName]
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
                -location [list [expr {$sx / 1000.0}] [expr {$sy / 1000.0}]] \
                -buffer_name $name -net_name ${name}_net
            # The new cell and its padding take their span.
            set pad [expr {$pad_sites * [lindex $row_list 0 3]}]
            add_span [expr {$sx - 2 * $pad}] $sy [expr {$sx + $width + 2 * $pad}] [expr {$sy + $row_height}]
            utl::info FLW 138 [format "%s: %s at (%.3f, %.3f) um, %.0f%% of its 3 x 3 bins used, score %.2f." \
                                   $pin $name [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] [expr {100.0 * $share}] $score]
            lappend new_cells $name
            lappend touched_nets ${name}_net
            incr count
            set added [expr {[endpoint_slack $pin min] - $start}]
        }
        utl::info FLW 117 [format "%s: %d delay cells, %.1f ps at SS (need %.1f at SS, %.1f at FF)." \
                               $pin $count $added $slow_need $fast_need]
    }
    utl::info FLW 118 "[llength $new_cells] delay cells in front of [expr {[llength $endpoints] - $skipped}] endpoints, $skipped endpoints skipped."

    # Legal places for the new cells alone: every other cell is locked
    # around the detailed placement.
    # Two sites of padding on each side keep the new cells' pins clear of
    # their neighbours' pins.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [string first eco_hold_ [$inst getName]] != 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # insert_buffer adds a number to each name that it is given.
    set placed_cells [lsort [lmap inst [$block getInsts] {
        expr {[string first eco_hold_ [$inst getName]] == 0 ? [$inst getName] : [continue]}
    }]]
    if {[llength $placed_cells] != [llength $new_cells]} {
        utl::error FLW 140 "[llength $placed_cells] eco_hold_ cells in the database, [llength $new_cells] inserted."
    }
    if {[llength $placed_cells] > 0} {
        set_placement_padding -instances [get_cells $placed_cells] -left 2 -right 2
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach name $placed_cells {
        set box [[$block findInst $name] getBBox]
        utl::info FLW 139 [format "%s placed at (%.3f, %.3f) um." $name \
                               [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }

    # The nets whose pins changed lose their wires and are routed again.
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

} elseif {$eco_step eq "clock"} {

    # ------------------------------------------------------------------
    # Clock: port registers back within reach of the clk_core mean
    # ------------------------------------------------------------------

    # Sign-off holds each register on a port path within 5% of the period
    # (44.4 ps) of its domain's mean arrival, at every corner. A port
    # register further than port_aim from the mean at SS gets the clock
    # buffer nearest it, among those that clock at most port_fanout pins,
    # swapped one flavour faster (late) or slower (early), a round at a
    # time. Run main8's global routes read u_splitter.mask[27]_reg 41 ps
    # above the mean. On run main7's routed database this step read the
    # figures of sign-off (518 port registers, mean 352.3 ps, worst +51.3
    # ps) and took 3 to 4 ps a round.
    source flow/clock_trim.tcl
    set port_aim    36.0
    set port_fanout 64

    # The same set as the tree stage's port_registers (flow/cts.tcl):
    # capture registers of the data inputs and launch registers of the
    # outputs, by the timer's names.
    proc eco_port_registers {} {
        set cells {}
        set data_inputs {}
        foreach port [all_inputs] {
            if {[get_full_name $port] ni {clk_core scan_clk scan_en scan_mode}} {
                lappend data_inputs $port
            }
        }
        foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
        foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
            if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
                dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
        return [dict keys $cells]
    }

    # Clock pins below a clock buffer
    proc clock_pins_below {inst} {
        set count 0
        set stack [list $inst]
        while {[llength $stack] > 0} {
            set stack [lassign $stack cell]
            set net [[$cell findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [net_loads $net] {
                if {[is_clock_buffer [$iterm getInst]]} {
                    lappend stack [$iterm getInst]
                } else {
                    incr count
                }
            }
        }
        return $count
    }

    set core_pins {}
    foreach inst [$block getInsts] {
        set stored [stored_target $inst]
        if {[llength $stored] > 0 && [lindex $stored 0] eq "clk_core" && [$inst findITerm CLK] ne "NULL"} {
            lappend core_pins [$inst findITerm CLK]
        }
    }
    set ports {}
    foreach name [eco_port_registers] {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set stored [stored_target $inst]
        if {[llength $stored] > 0 && [lindex $stored 0] eq "clk_core"} {
            lappend ports [$inst findITerm CLK]
        }
    }
    if {[llength $core_pins] == 0 || [llength $ports] == 0} {
        utl::error FLW 124 "No clk_core sink or port register keeps a clock target."
    }
    utl::info FLW 125 "[llength $ports] clk_core port registers among [llength $core_pins] clk_core sinks."

    set clock_swaps 0
    for {set round 1} {$round <= 8} {incr round} {
        sta::find_timing
        set total 0.0
        foreach iterm $core_pins {
            set insertion [pin_insertion [sta_pin $iterm] clk_core slow]
            if {$insertion eq ""} {
                utl::error FLW 128 "[[$iterm getInst] getName] has no clk_core arrival."
            }
            set total [expr {$total + $insertion}]
        }
        set mean [expr {$total / [llength $core_pins]}]
        set worst 0.0
        set chosen [dict create]
        set off 0
        foreach iterm $ports {
            set offset [expr {[pin_insertion [sta_pin $iterm] clk_core slow] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) <= $port_aim} {
                continue
            }
            incr off
            set step [expr {$offset > 0 ? -1 : 1}]
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            while {[is_clock_buffer $driver]} {
                set faster [twin [[$driver getMaster] getName] $step]
                if {$faster ne "" && [clock_pins_below $driver] <= $port_fanout} {
                    dict set chosen [$driver getName] $faster
                    break
                }
                set driver [[[$driver findITerm A] getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set driver [$driver getInst]
            }
        }
        utl::info FLW 126 [format "Round %d: clk_core mean %.1f ps at SS, worst port register %+.1f ps, %d beyond %.1f ps, %d buffers swapped." \
                               $round $mean $worst $off $port_aim [dict size $chosen]]
        if {[dict size $chosen] == 0} {
            break
        }
        dict for {name master} $chosen {
            swap_to $name $master
        }
        incr clock_swaps [dict size $chosen]
        # A swap drops the parasitics of the swapped cell's nets.
        read_spef -corner $corner $spef
    }
    utl::info FLW 127 "$clock_swaps clock buffer swaps for port skew."

    # Divided domains
    # On run rel8's routed database the clk_quarter mean read 448.2 ps at
    # SS (420 +- 5%), 28 ps above the close step's global routes, and the
    # stage behind the domain's drive net alone took 21.6 ps more. A
    # divided domain whose mean stands more than divided_aim from its
    # target gets the buffers under its gate one flavour faster or slower,
    # one level a round from the gate down, so that its sinks move alike.
    # On that database the drive buffer and the two buffers below it, made
    # SLVT, took the domain's registers 12 to 15 ps earlier.
    set divided_aim    10.0
    set divided_levels 4
    set divided_swaps  0
    foreach {clock target} {clk_half 420 clk_quarter 420} {
        set sinks {}
        foreach inst [$block getInsts] {
            set stored [stored_target $inst]
            if {[llength $stored] == 0 || [lindex $stored 0] ne $clock} {
                continue
            }
            foreach pin {CLK clk} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} {
                    lappend sinks $iterm
                    break
                }
            }
        }
        if {[llength $sinks] == 0} {
            utl::error FLW 155 "No $clock sink keeps a clock target."
        }

        # The domain's gate is the last gate above a sink
        set gate ""
        set driver [[[lindex $sinks 0] getNet] getFirstOutput]
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_clock_gate $inst]} {
                set gate $inst
                set input [$inst findITerm CLK]
            } elseif {[is_clock_buffer $inst]} {
                set input [$inst findITerm A]
            } else {
                break
            }
            set driver [[$input getNet] getFirstOutput]
        }
        if {$gate eq ""} {
            utl::error FLW 156 "No clock gate drives the $clock tree."
        }

        # Buffer levels under the gate, down to the next gates
        set levels {}
        set frontier {}
        foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
            if {[is_clock_buffer [$iterm getInst]]} {
                lappend frontier [$iterm getInst]
            }
        }
        while {[llength $frontier] > 0 && [llength $levels] < $divided_levels} {
            lappend levels $frontier
            set next {}
            foreach buffer $frontier {
                foreach iterm [net_loads [[$buffer findITerm Y] getNet]] {
                    if {[is_clock_buffer [$iterm getInst]]} {
                        lappend next [$iterm getInst]
                    }
                }
            }
            set frontier $next
        }

        for {set round 0} {1} {incr round} {
            sta::find_timing
            set total 0.0
            foreach iterm $sinks {
                set insertion [pin_insertion [sta_pin $iterm] $clock slow]
                if {$insertion eq ""} {
                    utl::error FLW 157 "[[$iterm getInst] getName] has no $clock arrival."
                }
                set total [expr {$total + $insertion}]
            }
            set offset [expr {$total / [llength $sinks] - $target}]
            set swapped 0
            if {abs($offset) > $divided_aim && $round < [llength $levels]} {
                set step [expr {$offset > 0 ? -1 : 1}]
                foreach buffer [lindex $levels $round] {
                    set twin_master [twin [[$buffer getMaster] getName] $step]
                    if {$twin_master ne ""} {
                        swap_to [$buffer getName] $twin_master
                        incr swapped
                    }
                }
            }
            utl::info FLW 158 [format "%s round %d: mean %+.1f ps from %d at SS over %d sinks, %d buffers swapped." \
                                   $clock $round $offset $target [llength $sinks] $swapped]
            if {$swapped == 0 && (abs($offset) <= $divided_aim || $round >= [llength $levels] - 1)} {
                break
            }
            incr divided_swaps $swapped
            read_spef -corner $corner $spef
        }
    }
    utl::info FLW 159 "$divided_swaps clock buffer swaps in the divided domains."

} elseif {$eco_step eq "setup"} {

    # ------------------------------------------------------------------
    # Setup: faster flavours on failing paths
    # ------------------------------------------------------------------

    # Widths are recorded first: the last-gasp sizing of repair_timing
    # upsized 3 cells in place in run main5 (-match_cell_footprint does not
    # hold the width with this Liberty), and the final placement check
    # then found them overlapping their neighbours. It is skipped, and any
    # change of width stops the stage.
    set widths [dict create]
    foreach inst [$block getInsts] {
        dict set widths [$inst getName] [[$inst getMaster] getWidth]
    }
    repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -skip_buffer_removal \
        -skip_last_gasp -max_passes 20
    foreach inst [$block getInsts] {
        if {[dict exists $widths [$inst getName]]
            && [dict get $widths [$inst getName]] != [[$inst getMaster] getWidth]} {
            utl::error FLW 103 "[$inst getName] changed width in the setup swaps ([[$inst getMaster] getName])."
        }
    }
    set critical [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 4] {
        foreach cell [path_cells $path_end 1] {
            dict set critical $cell 1
        }
    }
    set file [open $critical_file w]
    puts $file "# Cells on setup paths with under $setup_margin ps of slack at SS (flow/eco.tcl)"
    foreach cell [lsort [dict keys $critical]] {
        puts $file $cell
    }
    close $file
    utl::info FLW 99 "[dict size $critical] cells on setup paths with under $setup_margin ps at SS."

} else {

    # ------------------------------------------------------------------
    # Hold: slower flavours on failing paths
    # ------------------------------------------------------------------

    if {![file exists $critical_file]} {
        utl::error FLW 100 "$critical_file is missing: run ECO_STEP=setup first."
    }
    set critical [dict create]
    set file [open $critical_file]
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && ![string match #* $line]} {
            dict set critical $line 1
        }
    }
    close $file

    # Each round swaps every free cell of each path under the target one
    # flavour slower, then times again.
    set target [dict get $hold_target $corner]
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max $target \
                           -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            break
        }
        set round_cells [dict create]
        foreach path_end $path_ends {
            foreach cell [path_cells $path_end 1] {
                if {![dict exists $critical $cell]} {
                    dict set round_cells $cell 1
                }
            }
        }
        set count 0
        foreach cell [dict keys $round_cells] {
            set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
            set slower [twin $master 1]
            if {$slower ne ""} {
                swap_to $cell $slower
                incr count
            }
        }
        utl::info FLW 101 "Round $round: [llength $path_ends] hold endpoints under $target ps, $count cells one flavour slower."
        incr swapped $count
        if {$count == 0} {
            break
        }
    }
    utl::info FLW 102 "$swapped hold swaps in $eco_step."

    # Endpoints left for the insert step: those still failing
    set file [open $reports/eco_hold_left_$eco_step.txt w]
    puts $file "# Hold endpoints failing at $corner in $mode mode after the swaps (flow/eco.tcl)"
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        puts $file [format "%s %.2f %s" [get_full_name [get_property $path_end endpoint]] \
                        [get_property $path_end slack] $corner]
    }
    close $file
}

global_route -end_incremental

report_corner_slack eco_${eco_step}_out [list $corner]
report_tns
report_checks -path_delay $check -format end -group_path_count 12
write_db $build_dir/$output
