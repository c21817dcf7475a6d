# ======================================================================
# common.tcl
# Procedures shared by the stages after the clock tree
# ======================================================================

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set reports   $build_dir/reports
file mkdir $reports

# After the tree, repair may size scan flops up within their flavour.
set scan_resize_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

# Reads a database of the build folder with the Liberty of the given
# corners and the functional SDC once the tree is built.
proc load_design {odb corners} {
    global build_dir sdc_file platform_dir dont_use_cells macro_lib
    # The FF Liberty of a few cells (HAxp5, XNOR2, XOR2) has arcs that the
    # SS one lacks, and STA-1111 repeats that for every such cell.
    suppress_message STA 1212
    suppress_message STA 1111
    read_db $build_dir/$odb
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [set ::libs_$corner] [list $macro_lib]] {
            read_liberty -corner $corner $lib
        }
    }
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc_file} message]} {
        puts $::errorInfo
        utl::error FLW 70 "$sdc_file failed: $message"
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    unset_dont_use $::scan_resize_cells
}

# Estimates parasitics (on the global routes where the database has them)
# and reads the SDC again. Each port budget counts from the register whose
# arrival is nearest the mean (at_mean_arrival), and without parasitics
# the first reading picks another one than sign-off does: the worst input
# path of run main4 counted from a hand-off register 86 ps after its
# capture register (runs/route.rst, section 11). The set_load of the
# second reading needs a second estimate to be timed.
proc estimate_with_sdc {} {
    global sdc_file
    set_propagated_clock [all_clocks]
    set source [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
    estimate_parasitics $source
    if {[catch {read_sdc $sdc_file} message]} {
        puts $::errorInfo
        utl::error FLW 90 "$sdc_file failed on the second reading: $message"
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics $source
}

proc report_corner_slack {stage corners} {
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
            utl::info FLW 71 [format "%-8s %-4s worst %-5s slack %8.1f ps" $stage $corner $check [get_property $worst slack]]
        }
    }
}

# Clock nets from the clock ports through buffers, inverters, clock
# gates and the root multiplexer. A trunk net drives no register or
# macro clock pin; the rest are leaf nets.
proc clock_trunk_nets {block} {
    set nets {}
    foreach port {clk_core scan_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    set trunks {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG|AO22)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Half-perimeter of a net's pins, in um
proc net_span {block net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {double($span) / [$block getDbUnitsPerMicron]}]
}

# Layers and the share of tracks held back, set in every session that
# routes, since the adjustments are not kept in the database.
proc route_layers {} {
    # Signals use M2 to M7 and clock trunks M6 and M7. The router gives
    # the clock range to clock nets with no register or macro clock pin,
    # so leaf nets route as signals.
    set_routing_layers -signal M2-M7 -clock M6-M7

    # A quarter of each layer's tracks is held back for detailed routing.
    # A first pass of run main6 held 0.45, 0.40 and 0.35 on M2 to M4
    # against the slow detailed routing of run main5. After the hold
    # buffers that left overflow which the incremental router did not clear
    # in 25 minutes, and rerouted with a quarter some nets came out with
    # detours of up to 500 ps (runs/route.rst, section 14).
    set_global_routing_layer_adjustment M2-M7 0.25
}
