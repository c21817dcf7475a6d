# ======================================================================
# eco.tcl
# Threshold-voltage swaps on the routed database
# ======================================================================
#
# The last setup and hold misses after detailed routing are repaired by
# swapping cells to a faster or slower flavour of the same cell. Flavours
# share their footprint and pins, so no cell moves and no wire changes;
# the extraction of routed.odb stays valid apart from pin capacitance.
# A buffer-based hold ECO stopped in detailed routing on DRT-1231 (run
# main3, runs/route.rst, section 4), and none is run here.
#
# ECO_STEP, each a session with one corner and one mode, as sign-off
# times them:
#   setup       routed.odb     -> eco_setup.odb  SS, func: faster flavours,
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
# The hold steps swap cells on failing hold paths to the next slower
# flavour (SLVT to LVT to RVT), never a cell of the setup list.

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
    setup      {routed.odb        eco_setup.odb     slow func}
    hold_slow  {eco_setup.odb     eco_hold_slow.odb slow func}
    hold_fast  {eco_hold_slow.odb eco_hold_fast.odb fast func}
    hold_shift {eco_hold_fast.odb eco_hold_shift.odb fast shift}
    hold_shift_slow {eco_hold_shift.odb eco_swaps.odb slow shift}
}
if {![dict exists $steps $eco_step]} {
    utl::error FLW 97 "ECO_STEP must be one of [dict keys $steps], not $eco_step."
}
lassign [dict get $steps $eco_step] input output corner mode
if {![string match *$mode.sdc $sdc_file]} {
    utl::error FLW 98 "ECO_STEP $eco_step times $mode mode, but SDC_FILE is $sdc_file."
}
set critical_file $reports/eco_setup_critical.txt
set setup_margin 40.0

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
# path passes, the launching register excepted.
proc path_cells {path_end} {
    set cells {}
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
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

if {$eco_step eq "setup"} {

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
        foreach cell [path_cells $path_end] {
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

    # Each round swaps every free cell of each failing path one flavour
    # slower, then times again.
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max 0.0 \
                           -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            break
        }
        set round_cells [dict create]
        foreach path_end $path_ends {
            foreach cell [path_cells $path_end] {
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
        utl::info FLW 101 "Round $round: [llength $path_ends] failing hold endpoints, $count cells one flavour slower."
        incr swapped $count
        if {$count == 0} {
            break
        }
    }
    utl::info FLW 102 "$swapped hold swaps in $eco_step."
}

global_route -end_incremental
report_corner_slack eco_${eco_step}_out [list $corner]
report_tns
report_checks -path_delay $check -format end -group_path_count 12
write_db $build_dir/$output
