# ======================================================================
# check_floorplan.tcl
# Floorplan and scan chain check of the placed database
# ======================================================================

# Usage: CHECK_ODB=<database> openroad -exit -no_splash scripts/check_floorplan.tcl

source flow/config.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$design_name/placed.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc verdict {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-5s %-26s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]

# ----------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------

# The floorplan figure takes the standard cell area recorded at that
# stage, with the taps and banks of this database. Without the record it
# falls back to the netlist cells as they are now.
set netlist_area 0.0
set fixed_area   0.0
set repair_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getSourceType] eq "TIMING"} {
        set repair_area [expr {$repair_area + $area}]
    } elseif {[$master isBlock] || [$inst getSourceType] eq "DIST"} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set netlist_area [expr {$netlist_area + $area}]
    }
}
set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area]
set floorplan_area [expr {$recorded eq "NULL" ? $netlist_area : [$recorded getValue]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($floorplan_area + $fixed_area) / $core_area}]
set placed_utilization [expr {100.0 * ($netlist_area + $fixed_area + $repair_area) / $core_area}]
verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] \
    [format "%.2f%% at floorplan (54 +/- 2), %.2f%% placed" $utilization $placed_utilization]

set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect / 1.2 - 1.0) <= 0.02}] \
    [format "%.4f (%.3f x %.3f um)" $aspect $die_width $die_height]

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

set keepout_x [expr {0.55 * $die_width}]
set keepout_y [expr {0.60 * $die_height}]
proc keepout_box {box} {
    global keepout_x keepout_y
    set width  [um [expr {[$box xMax] - [$box xMin]}]]
    set height [um [expr {[$box yMax] - [$box yMin]}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    return [expr {abs($width - 20.0) < 0.01 && abs($height - 20.0) < 0.01 &&
                  abs($x - $keepout_x) < 0.01 && abs($y - $keepout_y) < 0.01}]
}

set keepout_found 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [keepout_box [$blockage getBBox]]} {
        set keepout_found 1
    }
}
verdict keepout_placement $keepout_found [format "20 x 20 um at %.3f %.3f um" $keepout_x $keepout_y]

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[keepout_box $box]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set obstructed [lsort -unique $obstructed]
verdict keepout_routing [expr {[llength [lsearch -all -inline -regexp $obstructed {^M[1-4]$}]] == 4}] \
    "obstructions on [join $obstructed { }]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side south
    if {[string match enc_* $name]} {
        set side west
    } elseif {[string match map_* $name]} {
        set side east
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced $name
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set ok [switch $side {
        west  {expr {[$box xMin] == [$die xMin]}}
        east  {expr {[$box xMax] == [$die xMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
    }]
    if {!$ok} {
        lappend misplaced $name
    }
    incr pin_count
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "$pin_count pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set columns {}
foreach entry $macros {
    dict lappend columns [lindex $entry 0] [lindex $entry 2]
}
set column_x [dict keys $columns]
set shape_ok [expr {[llength $macros] == 12 && [llength $column_x] == 4}]
if {$shape_ok} {
    foreach x $column_x {
        if {[llength [dict get $columns $x]] != 3} {
            set shape_ok 0
        }
    }
}
verdict macro_columns $shape_ok "[llength $macros] banks in [llength $column_x] columns"

if {$shape_ok} {
    set orient_ok 1
    set fixed_ok  1
    set orients {}
    foreach x $column_x expected {MY R0 MY R0} {
        set column_orients {}
        foreach inst [dict get $columns $x] {
            lappend column_orients [$inst getOrient]
            if {[$inst getOrient] ne $expected} {
                set orient_ok 0
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                set fixed_ok 0
            }
        }
        lappend orients [lsort -unique $column_orients]
    }
    verdict macro_orientation $orient_ok "columns [join $orients { }] (MY R0 MY R0)"
    verdict macro_fixed $fixed_ok "every bank fixed"

    set row  [lindex [$block getRows] 0]
    set site [$row getSite]
    set grid_ok 1
    foreach entry $macros {
        lassign $entry x y
        if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
            set grid_ok 0
        }
    }
    verdict macro_grid $grid_ok "bank corners on the site grid"

    set right {}
    set left  {}
    foreach x $column_x {
        set box [[lindex [dict get $columns $x] 0] getBBox]
        lappend left  [um [$box xMin]]
        lappend right [um [$box xMax]]
    }
    set channel_w [expr {[lindex $left 1] - [lindex $right 0]}]
    set channel_e [expr {[lindex $left 3] - [lindex $right 2]}]
    verdict channel_widths [expr {$channel_w >= 10.0 && $channel_w <= 12.0 && $channel_e >= 10.0 && $channel_e <= 12.0}] \
        [format "W %.3f um, E %.3f um (10 to 12)" $channel_w $channel_e]

    set gap [expr {[lindex $left 2] - [lindex $right 1]}]
    set gap_centre [expr {([lindex $left 2] + [lindex $right 1]) / 2}]
    verdict keepout_gap [expr {abs($gap - 24.0) < 0.2 && abs($gap_centre - $keepout_x) < 0.1}] \
        [format "%.3f um centred at %.3f um" $gap $gap_centre]

    # Each channel serves three banks of each set.
    set balance_ok 1
    set shares {}
    foreach pair {{0 1} {2 3}} {
        set sets {}
        foreach index $pair {
            foreach inst [dict get $columns [lindex $column_x $index]] {
                regexp {^u_frame_buffer\.(.*)\.g_bank\[\d\]\.} [plain [$inst getName]] -> set_key
                dict incr sets $set_key
            }
        }
        set counts [dict values $sets]
        if {$counts ne {3 3}} {
            set balance_ok 0
        }
        lappend shares $counts
    }
    verdict channel_sets $balance_ok "banks per set, W [lindex $shares 0], E [lindex $shares 1]"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set tech [ord::get_db_tech]
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set layers "[expr {$min_layer eq "NULL" ? "none" : [$min_layer getName]}]..[expr {$max_layer eq "NULL" ? "none" : [$max_layer getName]}]"
verdict routing_layers [expr {$layers eq "M2..M7"}] $layers

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Loads of a net, looking through buffers that repair may have added.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[net_loads [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set name [plain [$driver getName]]
        switch -glob -- $name {
            u_clocking.u_root_mux.*     {return clk_core}
            u_clocking.u_half_gate.*    {return clk_half}
            u_clocking.u_quarter_gate.* {return clk_quarter}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver getFirstInput] getNet]
        } else {
            return other
        }
    }
    return none
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chains 0
set chained 0
set chain_errors {}
set lengths {}
set domains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set chain_domains {}
    set last ""
    set broken 0
    while {$net ne "NULL" && ![reaches_port $net "scan_out\[$index\]"]} {
        set next {}
        foreach iterm [net_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || $length > $scan_flops} {
            set broken 1
            break
        }
        set inst [lindex $next 0]
        lappend chain_domains [clock_root $inst]
        set last [plain [$inst getName]]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$broken || $net eq "NULL" || $length == 0} {
        lappend chain_errors "chain $index broken after $length flops"
        continue
    }
    set chain_domains [lsort -unique $chain_domains]
    if {[llength $chain_domains] != 1 || ![string match clk_* $chain_domains]} {
        lappend chain_errors "chain $index mixes [join $chain_domains ,]"
    }
    if {[string match u_reset.u_pin_sync.stage_first* $last]} {
        lappend chain_errors "chain $index ends on the synchronizer's first stage"
    }
    incr chains
    incr chained $length
    lappend lengths $length
    dict incr domains [lindex $chain_domains 0]
}
set lengths [lsort -integer $lengths]
set domain_text {}
dict for {domain count} $domains {
    lappend domain_text "$domain $count"
}
verdict scan_chains [expr {$chains >= 16 && [llength $chain_errors] == 0}] \
    "$chains chains ([join $domain_text {, }]), lengths [lindex $lengths 0] to [lindex $lengths end] [lrange $chain_errors 0 2]"
verdict scan_coverage [expr {$chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops in chains"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
    puts "Floorplan check failed: $failures items."
    exit 1
}
puts "Floorplan check passed."
