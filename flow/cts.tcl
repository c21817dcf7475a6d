# ======================================================================
# cts.tcl
# Clock trees, insertion trim and post-tree repair
# ======================================================================

source flow/config.tcl
source flow/clock_trim.tcl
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
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trim_buffer  BUFx4_ASAP7_75t_L

# Buffer between each data input port and its logic
set port_buffer_cell BUFx4_ASAP7_75t_L

# After the tree, repair may size scan flops up within their flavour.
set scan_resize_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

# The hand-off net must not start on a tree buffer, or the builder takes
# it as built and skips it (CTS-0105). A small cell also spares the
# multiplexer, which drives all four roots.
set handoff_buffer_cell BUFx6f_ASAP7_75t_L

# Delay of one trim buffer in front of a leaf buffer and in front of sinks
set trim_steps   {driver 28.0 sinks 40.0}

# Trim targets, insertion from the clk_core port at SS in ps. The core
# registers end near 360 ps untrimmed, so clk_core is only raised where a
# leaf is early. clk_half is trimmed to 410 ps, inside its 5% band, which
# centres the core to half window (the write gate leaves spread to about
# 40 ps above their mean).
set insertion_target {clk_core 350 clk_half 410 clk_quarter 420}

# Core registers that launch into clk_half or clk_quarter, or capture from
# them, are taken later than the rest of the core tree, so that the 70 ps
# between the domain targets does not come on top of the spread within
# each domain on crossing paths. Every core register counts in the core
# mean, so the group stays at 385 ps. Core paths into the group lose that
# time in hold, and paths out of it in setup.
set handoff_target 385

# Port registers among them get 380 ps: sign-off holds a port register
# within 44.4 ps of its domain's mean at every corner, and the clock
# report holds each crossing within 80 ps. In run main7 the quarter
# registers that launch into them reached 444 ps at SS, and the core
# mean was 352.3 ps (a port register then passes up to 396.7).
set port_handoff_target 380

# ----------------------------------------------------------------------
# Branch helpers
# ----------------------------------------------------------------------

proc gate_output_net {block gate} {
    return [[[$block findInst $gate] findITerm GCLK] getNet]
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
    # Hand-off registers
    # ----------------------------------------------------------------------

    set root_net [[[$block findInst $root_mux] findITerm Y] getNet]
    set dividers [list $half_gate $quarter_gate]

    # The group is read from the timed paths between the domains, as the
    # clock report pairs them: core launch registers in the fan-in of every
    # half and quarter capture, and core capture registers of every half
    # and quarter launch. Registers behind a core clock gate bring their
    # whole gated net into the group.
    proc handoff_registers {root_net dividers} {
        set pins  {}
        set gates {}
        foreach {launch capture side} {
            clk_core    clk_half    launch
            clk_half    clk_core    capture
            clk_core    clk_quarter launch
            clk_quarter clk_core    capture
        } {
            set endpoints {}
            foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                              -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
                lappend endpoints [get_full_name [get_property $path endpoint]]
            }
            foreach endpoint $endpoints {
                if {[llength [get_ports -quiet $endpoint]] > 0} {
                    continue
                }
                set capture_cell [get_cells -of_objects [get_pins $endpoint]]
                if {[string match ICG* [get_property $capture_cell ref_name]]} {
                    continue
                }
                if {$side eq "capture"} {
                    set cells [list $capture_cell]
                } else {
                    set cells {}
                    foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
                        if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
                            lappend cells [get_cells -of_objects $start]
                        }
                    }
                }
                foreach cell $cells {
                    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
                    if {$clock_pin eq "NULL"} {
                        continue
                    }
                    set net [$clock_pin getNet]
                    if {$net eq $root_net} {
                        dict set pins [get_full_name $cell] $clock_pin
                        continue
                    }
                    set driver [[$net getFirstOutput] getInst]
                    if {[is_clock_gate $driver] && [$driver getName] ni $dividers
                        && [[$driver findITerm CLK] getNet] eq $root_net} {
                        dict set gates [$net getName] 1
                    }
                }
            }
        }
        return [list [dict values $pins] [dict keys $gates]]
    }

    lassign [handoff_registers $root_net $dividers] handoff_pins handoff_gates
    if {[llength $handoff_pins] == 0} {
        utl::error FLW 69 "No core register faces clk_half or clk_quarter."
    }

    # Port registers stay on the core target. Sign-off holds each register
    # on a port path within 44.4 ps of its domain's mean, and in run main4
    # the hand-off target (35 ps above the core's) left 9 ps for the spread:
    # u_response.handoff_data[4]_reg, a port register of the hand-off
    # group, read 58.3 ps above the mean at SS.
    proc port_registers {} {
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
        return $cells
    }
    # The port registers among the hand-off registers get a tree of their
    # own, with a target between the core's and the hand-off group's. On
    # the core target, u_response.handoff_last_reg read 91.7 ps early
    # against its clk_quarter launch at SS (run main7, clock report,
    # against 80); in the hand-off group, 3 of them read up to 51.3 ps
    # above the core mean (sign-off's port skew, against 44.4). The names
    # are compared as the timer spells them: the database escapes the
    # brackets of a bus bit, and in run main7 that kept 44 of the 46 port
    # registers of the group in it.
    set port_cells [port_registers]
    set kept {}
    set port_handoff_pins {}
    foreach iterm $handoff_pins {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects [sta_pin $iterm]]]]} {
            lappend port_handoff_pins $iterm
        } else {
            lappend kept $iterm
        }
    }
    utl::info FLW 91 "[dict size $port_cells] port registers; [llength $port_handoff_pins] of them taken out of the hand-off group."
    set handoff_pins $kept

    proc handoff_tree {pins cell name} {
        set load_pins {}
        foreach iterm $pins {
            lappend load_pins [sta_pin $iterm]
        }
        insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name $name -net_name $name
        return [[lindex $pins 0] getNet]
    }
    set handoff_net    [handoff_tree $handoff_pins $handoff_buffer_cell clock_handoff]
    set handoff_buffer [[[$handoff_net getFirstOutput] getInst] getName]
    utl::info FLW 72 "[llength $handoff_pins] hand-off registers on [$handoff_net getName], gated nets [join $handoff_gates {, }]."
    set handoff_buffers [list $handoff_buffer]
    set handoff_nets    [list $handoff_net $handoff_target]
    if {[llength $port_handoff_pins] > 0} {
        set port_handoff_net [handoff_tree $port_handoff_pins $handoff_buffer_cell clock_handoff_port]
        lappend handoff_buffers [[[$port_handoff_net getFirstOutput] getInst] getName]
        lappend handoff_nets $port_handoff_net $port_handoff_target
        utl::info FLW 97 "[llength $port_handoff_pins] hand-off port registers on [$port_handoff_net getName]."
    }

    # The multiplexer, the divider gates and the hand-off buffer go on the
    # first row above the clk_core pin, and are held there while the trees
    # are built. The tree builder otherwise moves them to the middle of their
    # sinks, and the pin's wire and the weak multiplexer then cost about
    # 300 ps ahead of the first buffer.
    set root_cells [concat [list $root_mux $half_gate $quarter_gate] $handoff_buffers]
    lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        utl::error FLW 66 "clk_core has no placed pin."
    }
    set core_box [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_y [$core_box yMin]
    set offset 0
    foreach name $root_cells {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set x [expr {min($pin_x + $offset, [$core_box xMax] - $width) / $site_width * $site_width}]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width + 2 * $site_width}]
    }
    detailed_placement
    foreach name $root_cells {
        [$block findInst $name] setPlacementStatus FIRM
    }

    # ----------------------------------------------------------------------
    # Clock tree synthesis
    # ----------------------------------------------------------------------

    # The divider gates and the hand-off buffer are taken off the
    # multiplexer output while the trees are built, or the builder would
    # hang them on leaves of the core tree.
    set detached {}
    foreach name [list $half_gate $quarter_gate] {
        lappend detached $name CLK $root_net
    }
    foreach name $handoff_buffers {
        lappend detached $name A $root_net
    }

    # The set write gates clock most of the half sinks. Left on the half
    # tree they sit three stages below its root and reach about 485 ps, so
    # they are taken off it as well and hang on the drive of the half gate.
    set half_net [gate_output_net $block $half_gate]
    foreach iterm [net_loads $half_net] {
        if {[is_clock_gate [$iterm getInst]]} {
            lappend detached [[$iterm getInst] getName] CLK $half_net
        }
    }
    foreach {name pin net} $detached {
        [[$block findInst $name] findITerm $pin] disconnect
    }

    set tree_nets [list [$root_net getName]]
    foreach {net target} $handoff_nets {
        lappend tree_nets [$net getName]
    }
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }

    # The trunks get their non-default rule at the route stage, so the tree
    # is built without one. Leaves are split below (split_leaves).
    clock_tree_synthesis -clk_nets [join $tree_nets " "] \
        -root_buf $root_buffer \
        -buf_list $tree_buffers \
        -sink_clustering_enable \
        -sink_clustering_size 60 \
        -sink_clustering_max_diameter 100 \
        -dont_use_dummy_load \
        -apply_ndr none

    foreach {name pin net} $detached {
        [[$block findInst $name] findITerm $pin] connect $net
    }
    foreach name $root_cells {
        [$block findInst $name] setPlacementStatus PLACED
    }

    # ----------------------------------------------------------------------
    # Root drive
    # ----------------------------------------------------------------------

    # The tree roots land near the middle of their sinks, about 100 um of
    # wire above the clk_core pin on the south edge (flow/pins.tcl). A
    # strong buffer next to the multiplexer and to each divider gate drives
    # that wire, because the AO22x2 and the ICGx4 are slow on it. The
    # hand-off buffer drives its own.
    proc drive_root {net loads name} {
        set pins {}
        foreach iterm $loads {
            lappend pins [sta_pin $iterm]
        }
        set driver [[$net getFirstOutput] getInst]
        if {[is_clock_buffer $driver]} {
            return
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $::root_buffer -load_pins $pins -buffer_name $name -net_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    set core_loads {}
    foreach iterm [net_loads $root_net] {
        if {[[$iterm getInst] getName] ni [concat $dividers $handoff_buffers]} {
            lappend core_loads $iterm
        }
    }
    drive_root $root_net $core_loads clock_core_drive
    foreach {gate name} [list $half_gate clock_half_drive $quarter_gate clock_quarter_drive] {
        set net [gate_output_net $block $gate]
        drive_root $net [net_loads $net] $name
    }

    # The builder puts a clkbuf_regs buffer ahead of each register tree,
    # next to that tree's own root buffer, and delaybuf chains that hold a
    # branch back to the slowest one on its net. Both are taken out: the
    # first saves a stage (about 25 ps) on the core registers, and the trim
    # below balances the branches.
    proc bypass_buffer {inst} {
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads [net_loads $output]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]] || [string match clkbuf_regs_* [$inst getName]]} {
            bypass_buffer $inst
        }
    }

    # ----------------------------------------------------------------------
    # Leaf split
    # ----------------------------------------------------------------------

    # The builder's leaves of 60 sinks, some over 100 um wide, gave clock
    # slews up to 266 ps at TT once routed, against 60 ps, on 1,327 pins
    # (runs/route.rst, section 8). Clustering at 30 sinks and 50 um instead
    # made the core tree one level deeper in part (depth 5 to 6), its mean
    # 15 ps later and its spread 95 ps against 47. So the builder keeps its
    # clusters, and each leaf of more than 30 sinks or 40 um is split into
    # slabs (bisect_sinks), each driven by a copy of the leaf buffer from
    # the same net: the depth stays, and the trim below balances the
    # copies.
    # Slabs by recursive bisection along the longer side: a set is cut at
    # the widest gap between neighbouring sinks where that gap exceeds
    # max_gap, and otherwise at the median while it has more than
    # max_sinks sinks or a half-perimeter over max_span (database units).
    # Contiguous slabs along one axis, as in run main4, put sinks on both
    # sides of the keep-out into one slab: a BUFx16f copy then drove 9
    # write-data registers 65 um apart and read 92.4 ps of clock slew at
    # TT against 60.
    proc bisect_sinks {points max_sinks max_span max_gap} {
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set count [llength $points]
        if {$count < 2} {
            return [list $points]
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set widest 0
        set best 1
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set best $index
            }
        }
        if {$widest > $max_gap} {
            set cut $best
        } elseif {$count > $max_sinks || $width + $height > $max_span} {
            set cut [expr {$count / 2}]
        } else {
            return [list $points]
        }
        return [concat \
            [bisect_sinks [lrange $points 0 [expr {$cut - 1}]] $max_sinks $max_span $max_gap] \
            [bisect_sinks [lrange $points $cut end] $max_sinks $max_span $max_gap]]
    }

    # rules: {pattern max_sinks max_span max_slab} quadruples, the first
    # whose pattern matches the leaf net's name applies; a slab keeps up
    # to max_slab um of half-perimeter, and no gap of more than half of
    # max_span.
    proc split_leaves {block rules} {
        set splits 0
        set copies 0
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
                continue
            }
            foreach {pattern max_sinks max_span max_slab} $rules {
                if {[string match $pattern [$net getName]]} {
                    break
                }
            }
            set buffer [$driver getInst]
            set sinks [net_loads $net]
            set flops 1
            foreach iterm $sinks {
                if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    set flops 0
                    break
                }
            }
            if {!$flops || [llength $sinks] < 1} {
                continue
            }
            set points {}
            foreach iterm $sinks {
                lassign [$iterm getAvgXY] found x y
                lappend points [list $iterm $x $y]
            }
            set xs [lmap point $points {lindex $point 1}]
            set ys [lmap point $points {lindex $point 2}]
            set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set span [expr {double($width + $height) / [$block getDbUnitsPerMicron]}]
            set parts [expr {max(int(ceil([llength $sinks] / double($max_sinks))), int(ceil($span / $max_span)))}]
            if {$parts < 2} {
                # A leaf that needs no split still goes to the middle of
                # its sinks when its buffer stands off: in run main8 the
                # builder left clknet_2_0_0_clock_handoff_port (15
                # registers near (205, 36) um) on a buffer at (176.5,
                # 85.3), and the global routes read up to 127 ps of clock
                # slew at TT there.
                set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
                set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                lassign [[$buffer findITerm Y] getAvgXY] found bx by
                if {abs($bx - $cx) + abs($by - $cy) > $::leaf_offset_limit * [$block getDbUnitsPerMicron]} {
                    $buffer setLocation $cx $cy
                    $buffer setPlacementStatus PLACED
                    incr ::leaves_moved
                }
                continue
            }
            set input [[$buffer findITerm A] getNet]
            set part 0
            set dbu [$block getDbUnitsPerMicron]
            foreach slab [bisect_sinks $points $max_sinks [expr {$max_slab * $dbu}] [expr {0.5 * $max_span * $dbu}]] {
                set cx [expr {int([tcl::mathop::+ {*}[lmap point $slab {lindex $point 1}]] / [llength $slab])}]
                set cy [expr {int([tcl::mathop::+ {*}[lmap point $slab {lindex $point 2}]] / [llength $slab])}]
                if {$part == 0} {
                    set copy $buffer
                } else {
                    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$part"]
                    set copy_net [odb::dbNet_create $block "[$net getName]_split$part"]
                    $copy_net setSigType CLOCK
                    [$copy findITerm A] connect $input
                    [$copy findITerm Y] connect $copy_net
                    foreach point $slab {
                        set iterm [lindex $point 0]
                        $iterm disconnect
                        $iterm connect $copy_net
                    }
                    incr copies
                }
                $copy setLocation $cx $cy
                $copy setPlacementStatus PLACED
                incr part
            }
            if {$part > 1} {
                incr splits
            }
        }
        utl::info FLW 77 "$splits leaves split, $copies leaf buffer copies, $::leaves_moved leaf buffers moved to their sinks."
    }

    # Leaves behind the clock gates and on the divided trees get 20 sinks
    # and 24 um at most (slabs up to 36 um): in run main7, at 30 and 40,
    # the routed leaf of u_schedule_table.g_entry[21] (24 sinks over 21 by
    # 12 um) ran as one chain, its sinks read 418 to 436 ps at SS along
    # it, and its last ones 68.7 ps of clock slew at TT against 60; run
    # main6's miss was on a schedule-table leaf too. The core register
    # and hand-off trees keep 30 and 40: at 20 and 24 their copies (1,048
    # in all) loaded the lowest trunk level, and the core leaves read 337
    # to 467 ps at SS after the trim, against 336 to 386.
    # A leaf buffer further than this from the middle of its sinks, in um
    # (Manhattan), is moved there.
    set leaf_offset_limit 15.0
    set leaves_moved 0
    # The core register and hand-off slabs keep up to 50 um, not 60 (1.5
    # times the span): in run rel3 the hand-off slab
    # clknet_leaf_7_clock_handoff6306_split1 (30 registers over 19.8 by
    # 35.6 um) kept 55.4 um, and after detailed routing its 4 farthest
    # clock pins read 60.9 ps of slew at TT against 60. At 50 um, 6 slabs
    # of rel3's tree (50.6 to 57.1 um) are cut once more.
    split_leaves $block {
        *clock_root_regs* 30 40.0 50.0
        *clock_handoff*   30 40.0 50.0
        *                 20 24.0 36.0
    }
    global_connect
    detailed_placement

    # ----------------------------------------------------------------------
    # Lowest trunk level regrouped by distance
    # ----------------------------------------------------------------------

    # The builder's lowest trunk level can hang a leaf far from its driver.
    # In the first tree of run main5, clknet_3_4_0_clock_root_regs, driven
    # from (110.7, 74.2) um, reached leaves down to x 8.7 um, beside the
    # drivers of clknet_3_0_0 (21.0, 74.8) and clknet_3_1_0 (31.8, 64.3);
    # its output read 294 ps at SS and its far leaves 416 to 421 ps
    # against a core target of 350 that the trim can only reach from
    # below. A repeater in front of each far group (tried in that run)
    # left them at 419 to 427 ps. The nets of a tree's lowest level
    # (clknet_L_I_0_TREE with the largest L) stand at one depth, so each
    # of their loads is moved to the nearest of their drivers, nearest
    # pairs first, with at most a quarter above the mean count of loads
    # on each driver.
    proc regroup_lowest_level {block} {
        set levels [dict create]
        foreach net [$block getNets] {
            if {[regexp {^clknet_(\d+)_\d+_0_(.+)$} [$net getName] -> level tree]} {
                dict lappend levels $tree [list $level $net]
            }
        }
        set moved 0
        dict for {tree entries} $levels {
            set lowest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
            set nets [lmap entry [lsearch -all -inline -index 0 $entries $lowest] {lindex $entry 1}]
            if {[llength $nets] < 2} {
                continue
            }
            set drivers {}
            set loads {}
            foreach net $nets {
                lassign [[$net getFirstOutput] getAvgXY] found x y
                lappend drivers [list $net $x $y]
                foreach iterm [net_loads $net] {
                    lappend loads $iterm
                }
            }
            set capacity [expr {int(ceil(1.25 * [llength $loads] / [llength $nets]))}]
            # A load moves only to a driver nearer than its own. With the
            # cap alone, the split copies of one level (named *_split1 and
            # so on, one group here) passed a far load on: in run main6
            # u_schedule_table.g_entry[10].masks[28]_reg, at (182.4, 32.4)
            # um, went to a copy at (46.6, 17.0) and read 146.9 ps of clock
            # slew at TT against 60.
            set pairs {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found x y
                lassign [[[$iterm getNet] getFirstOutput] getAvgXY] found own_x own_y
                set own [expr {abs($x - $own_x) + abs($y - $own_y)}]
                foreach driver $drivers {
                    lassign $driver net dx dy
                    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                    if {$distance <= $own} {
                        lappend pairs [list $distance $iterm $net]
                    }
                }
            }
            set placed [dict create]
            set count [dict create]
            foreach pair [lsort -integer -index 0 $pairs] {
                lassign $pair distance iterm net
                if {[dict exists $placed $iterm]} {
                    continue
                }
                if {[dict exists $count $net] && [dict get $count $net] >= $capacity} {
                    continue
                }
                dict set placed $iterm 1
                dict incr count $net
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                    incr moved
                }
            }
        }
        utl::info FLW 96 "$moved loads of the lowest trunk levels moved to a nearer driver."
    }

    regroup_lowest_level $block

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # ----------------------------------------------------------------------
    # Leaf branches
    # ----------------------------------------------------------------------

    # Every net that drives register clock pins is a branch, and so is
    # every macro clock pin. The hand-off net and the hand-off gates carry
    # their own target down to their leaves. Trimming leaf by leaf takes out
    # most of the spread that the builder leaves between leaves of one tree,
    # which the cross-ratio and hold figures see.
    proc leaf_branches {clock target net skip overrides} {
        set branches {}
        set stack [list $net $target]
        while {[llength $stack] > 0} {
            set stack [lassign $stack net target]
            set sinks {}
            set others 0
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {[$inst getName] in $skip} {
                    continue
                }
                if {[is_clock_gate $inst] || [is_clock_buffer $inst]} {
                    set output [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet]
                    if {$output eq "NULL"} {
                        continue
                    }
                    set next $target
                    if {[dict exists $overrides [$output getName]]} {
                        set next [dict get $overrides [$output getName]]
                    }
                    lappend stack $output $next
                    incr others
                } elseif {[[$inst getMaster] isBlock]} {
                    lappend branches [list $clock $target sinks [list $iterm] [get_full_name [sta_pin $iterm]]]
                    incr others
                } else {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks] > 0} {
                set driver [[$net getFirstOutput] getInst]
                set mode [expr {$others == 0 && [is_clock_buffer $driver] ? "driver" : "sinks"}]
                lappend branches [list $clock $target $mode $sinks [$net getName]]
            }
        }
        return $branches
    }

    set overrides {}
    foreach name $handoff_gates {
        dict set overrides $name $handoff_target
    }
    set branches [leaf_branches clk_core [dict get $insertion_target clk_core] $root_net \
        [concat $dividers $handoff_buffers] $overrides]
    foreach {net target} $handoff_nets {
        set branches [concat $branches [leaf_branches clk_core $target $net {} {}]]
    }
    set branches [concat $branches \
        [leaf_branches clk_half    [dict get $insertion_target clk_half]    [gate_output_net $block $half_gate] {} {}] \
        [leaf_branches clk_quarter [dict get $insertion_target clk_quarter] [gate_output_net $block $quarter_gate] {} {}]]
    utl::info FLW 61 "[llength $branches] leaf branches."

    # ----------------------------------------------------------------------
    # Insertion trim
    # ----------------------------------------------------------------------

    # The targets stay with the sinks (record_targets), and the global-route
    # stage trims again on its parasitics.
    set trim_count 0
    trim_branches $branches $trim_buffer $trim_steps 5 0 {
        detailed_placement
        estimate_parasitics -placement
    }
    report_branch_means $branches
    record_targets $branches
    utl::info FLW 73 "$trim_count trim buffers."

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
# Input port buffers
# ----------------------------------------------------------------------

# Every data input port gets a buffer of its own next to its pin, so that
# the port sees one known load (sign-off's port_buffers). buffer_ports
# skips inputs under case analysis, so those get insert_buffer. The clock
# ports feed the root multiplexer, whose input is the tree's start.
buffer_ports -inputs -buffer_cell $port_buffer_cell
set clock_ports {clk_core scan_clk}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_buffer
        utl::info FLW 76 "Port [$bterm getName] buffered by insert_buffer."
    }
}

# Every output port whose net also meets logic gets a buffer of its own
# next to its pin: in run main4 the chain ends scan_out[28] and
# scan_out[29] shared their flops' output nets with logic (sign-off's
# port buffers). A port that its driver alone feeds keeps it.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] == 1} {
        continue
    }
    # The new buffer drives the port alone; the logic stays on the net.
    set name "port_buffer_out_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
    set port_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    set core_box [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - $width)}] \
        [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - $height)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 92 "Output port [$bterm getName] gets buffer $name."
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The larger scan flops may replace weak drivers of long nets.
unset_dont_use $scan_resize_cells

# Slew and capacitance keep a fifth of their limits in hand, and nets are
# cut at 60 um, because the routed schedule table's scan and select nets
# came out over the slew limit where the estimates were under it
# (runs/route.rst, section 8).
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
repair_timing -setup -repair_tns 100 -max_passes 4

# Hold buffers are capped at a fifth of the cells. A cap that is reached
# leaves the rest of the misses in the report instead of stopping the run.
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
    utl::warn FLW 65 "Hold repair stopped: $message"
}
set_dont_use $hold_cells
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
