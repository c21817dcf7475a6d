# ======================================================================
# cts.tcl
# Clock trees, insertion trim and post-tree repair
# ======================================================================

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set reports   $build_dir/reports
set_thread_count $threads
file mkdir $reports

# The tree is built and trimmed with the SS Liberty alone (CTS_STEP=tree)
# and repaired with SS and FF in a second session (CTS_STEP=repair). With
# both loaded, a divided clock takes part of its latency up to the divider
# from the other corner, and the trim read the divided domains 15 to 20 ps
# early.
set cts_step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
if {$cts_step ni {tree repair}} {
    utl::error FLW 68 "CTS_STEP must be tree or repair, not $cts_step."
}
set corners [expr {$cts_step eq "tree" ? "slow" : "slow fast"}]

# The FF Liberty of a few cells (HAxp5, XNOR2, XOR2) has arcs that the
# SS one lacks, and STA-1111 repeats that for every such cell.
suppress_message STA 1212
suppress_message STA 1111
read_db $build_dir/[expr {$cts_step eq "tree" ? "placed.odb" : "cts_tree.odb"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [set libs_$corner] [list $macro_lib]] {
        read_liberty -corner $corner $lib
    }
}

# Port delays refer to the register nearest the mean core arrival once
# the tree is built.
if {$cts_step eq "repair"} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc_file} message]} {
    puts $::errorInfo
    utl::error FLW 67 "$sdc_file failed: $message"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Clock wires are estimated on M5, where the trees are expected to route,
# in place of the platform's mean clock layer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cells and targets
# ----------------------------------------------------------------------

set root_mux     u_clocking.u_root_mux.u_cell
set half_gate    u_clocking.u_half_gate.kit.u_cell
set quarter_gate u_clocking.u_quarter_gate.kit.u_cell

set root_buffer  BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trim_buffer  BUFx4_ASAP7_75t_L

# Delay of one trim buffer at a branch root and in front of a macro pin
set trim_steps   {net 28.0 pin 38.0}

# Mean insertion from the clk_core port at SS, in ps
set insertion_target {clk_core 350 clk_half 420 clk_quarter 420}

# The read capture registers face clk_half and are taken 40 ps later than
# the rest of the core tree, which leaves 30 ps of the 70 ps between the
# domain targets on half to core paths.
set branch_target {u_derotator.capture_clock 390}

# ----------------------------------------------------------------------
# Branch helpers
# ----------------------------------------------------------------------

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc gate_output_net {block gate} {
    return [[[$block findInst $gate] findITerm GCLK] getNet]
}

# Sink pins below a branch root, through buffers, stopping at clock gates
proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {![is_clock_gate $inst]} {
                lappend sinks [sta_pin $iterm]
            }
        }
    }
    return $sinks
}

# Mean of early and late rise arrival at a clock pin, in ps
proc pin_insertion {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
                && $scene eq $corner && $name eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        return ""
    }
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    return [expr {$middle * 1e12}]
}

proc report_corner_slack {stage corners} {
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
            utl::info FLW 64 [format "%-8s %-4s worst %-5s slack %8.1f ps" $stage $corner $check [get_property $worst slack]]
        }
    }
}

if {$cts_step eq "tree"} {

    # ----------------------------------------------------------------------
    # Clock tree synthesis
    # ----------------------------------------------------------------------

    set root_net [[[$block findInst $root_mux] findITerm Y] getNet]
    set dividers [list $half_gate $quarter_gate]

    # The multiplexer and the divider gates go on the first row above the
    # clk_core pin, and are held there while the trees are built. The tree
    # builder otherwise moves them to the middle of their sinks, and the pin's
    # wire and the weak multiplexer then cost about 300 ps ahead of the first
    # buffer.
    lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        utl::error FLW 66 "clk_core has no placed pin."
    }
    set core_box [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_y [$core_box yMin]
    set offset 0
    foreach name [list $root_mux $half_gate $quarter_gate] {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set x [expr {($pin_x + $offset) / $site_width * $site_width}]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width + 2 * $site_width}]
    }
    detailed_placement
    foreach name [list $root_mux $half_gate $quarter_gate] {
        [$block findInst $name] setPlacementStatus FIRM
    }

    # The divider gates are taken off the multiplexer output while the trees
    # are built, or the builder would hang them on leaves of the core tree.
    foreach gate $dividers {
        [[$block findInst $gate] findITerm CLK] disconnect
    }

    set tree_nets [list [$root_net getName]]
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }

    # The trunks get their non-default rule at the route stage, so the tree
    # is built without one.

    clock_tree_synthesis -clk_nets [join $tree_nets " "] \
        -root_buf $root_buffer \
        -buf_list $tree_buffers \
        -sink_clustering_enable \
        -sink_clustering_size 30 \
        -sink_clustering_max_diameter 60 \
        -dont_use_dummy_load \
        -apply_ndr none

    foreach gate $dividers {
        [[$block findInst $gate] findITerm CLK] connect $root_net
    }
    foreach name [list $root_mux $half_gate $quarter_gate] {
        [$block findInst $name] setPlacementStatus PLACED
    }

    # The tree roots land in the middle of the die. A strong buffer next to
    # the multiplexer and to each divider gate drives that wire, because the
    # AO22x2 and the ICGx4 are slow on it.
    proc drive_root {net loads buffer name} {
        set pins {}
        foreach iterm $loads {
            lappend pins [sta_pin $iterm]
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    set core_loads {}
    foreach iterm [net_loads $root_net] {
        if {[[$iterm getInst] getName] ni $dividers} {
            lappend core_loads $iterm
        }
    }
    drive_root $root_net $core_loads $root_buffer clock_core_drive
    foreach {gate name} [list $half_gate clock_half_drive $quarter_gate clock_quarter_drive] {
        set net [gate_output_net $block $gate]
        drive_root $net [net_loads $net] $root_buffer $name
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # ----------------------------------------------------------------------
    # Branches
    # ----------------------------------------------------------------------

    # The builder gives the registers of a net that also feeds gates or
    # macros a tree of their own behind a clkbuf_regs buffer. That tree, each
    # gated net and each macro clock pin is a branch that can be trimmed.
    proc domain_branches {clock net skip} {
        set branches {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {[$inst getName] in $skip} {
                    continue
                }
                if {[is_clock_gate $inst]} {
                    lappend branches [list $clock net [[$inst findITerm GCLK] getNet]]
                } elseif {[is_clock_buffer $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output eq "NULL"} {
                        continue
                    }
                    if {[string match clkbuf_regs_* [$inst getName]]} {
                        lappend branches [list $clock net $output]
                    } else {
                        lappend nets $output
                    }
                } else {
                    lappend branches [list $clock pin $iterm]
                }
            }
        }
        return $branches
    }

    set branches [concat \
        [domain_branches clk_core    $root_net                                  $dividers] \
        [domain_branches clk_half    [gate_output_net $block $half_gate]    {}] \
        [domain_branches clk_quarter [gate_output_net $block $quarter_gate] {}]]

    set pin_branches 0
    foreach branch $branches {
        if {[lindex $branch 1] eq "pin"} {
            incr pin_branches
        }
    }
    if {$pin_branches > 64} {
        utl::error FLW 60 "$pin_branches sinks hang outside a register tree."
    }
    utl::info FLW 61 "[llength $branches] branches, $pin_branches of them single sinks."

    # ----------------------------------------------------------------------
    # Insertion trim
    # ----------------------------------------------------------------------

    proc branch_mean {branch corner} {
        lassign $branch clock kind object
        sta::find_timing
        if {$kind eq "pin"} {
            set pins [list [sta_pin $object]]
        } else {
            set pins [branch_sinks $object]
        }
        set total 0.0
        set count 0
        foreach pin $pins {
            set insertion [pin_insertion $pin $clock $corner]
            if {$insertion ne ""} {
                set total [expr {$total + $insertion}]
                incr count
            }
        }
        return [expr {$count > 0 ? $total / $count : 0.0}]
    }

    proc branch_name {branch} {
        lassign $branch clock kind object
        if {$kind eq "pin"} {
            return [get_full_name [sta_pin $object]]
        }
        return [$object getName]
    }

    # A net branch gets its buffers at its root, next to the driver. A single
    # sink gets them in front of its pin.
    proc add_trim_buffer {branch buffer} {
        lassign $branch clock kind object
        if {$kind eq "pin"} {
            lassign [[$object getInst] getLocation] x y
            set where [list -load_pins [sta_pin $object]]
        } else {
            lassign [[[$object getFirstOutput] getInst] getLocation] x y
            set where [list -net [get_nets [$object getName]]]
        }
        set name clock_trim_[incr ::trim_count]
        insert_buffer -buffer_cell $buffer {*}$where -buffer_name $name -net_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    set trim_count 0

    # Every branch is brought up to its domain target. A branch that is
    # already late is left as it is and reported.
    proc trim_branches {branches targets overrides buffer steps rounds} {
        for {set round 1} {$round <= $rounds} {incr round} {
            set inserted 0
            foreach branch $branches {
                set clock [lindex $branch 0]
                set target [dict get $targets $clock]
                if {[dict exists $overrides [branch_name $branch]]} {
                    set target [dict get $overrides [branch_name $branch]]
                }
                set mean [branch_mean $branch slow]
                set short [expr {$target - $mean}]
                set step [dict get $steps [lindex $branch 1]]
                set count [expr {max(int(round($short / $step)), 0)}]
                utl::info FLW 62 [format "Round %d %-12s %-60s mean %6.1f ps, %d buffers" \
                    $round $clock [branch_name $branch] $mean $count]
                for {set index 0} {$index < $count} {incr index} {
                    add_trim_buffer $branch $buffer
                    incr inserted
                }
            }
            if {$inserted == 0} {
                break
            }
            estimate_parasitics -placement
        }
    }

    trim_branches $branches $insertion_target $branch_target $trim_buffer $trim_steps 3
    detailed_placement
    estimate_parasitics -placement

    foreach branch $branches {
        utl::info FLW 63 [format "%-12s %-60s mean %6.1f ps" [lindex $branch 0] [branch_name $branch] [branch_mean $branch slow]]
    }

    write_db $build_dir/cts_tree.odb
    exit
}

# ----------------------------------------------------------------------
# Slack with the built tree
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack tree $corners
report_tns

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -max_passes 4

# Hold buffers are capped at a fifth of the cells. A cap that is reached
# leaves the rest of the misses in the report instead of stopping the run.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
    utl::warn FLW 65 "Hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_corner_slack repaired $corners
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
