# ======================================================================
# clock_trim.tcl
# Clock branch procedures and the insertion trim, shared by the tree
# stage and the global-route stage
# ======================================================================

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

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------

# A branch is {clock target mode sinks name}: the register clock pins of
# one leaf net with one target, or one macro clock pin. Mode "driver"
# trims in front of the leaf buffer, mode "sinks" in front of the pins.

# Each sink keeps its domain and target in the database, so that a later
# stage trims the same branches again on better parasitics.
proc record_targets {branches} {
    foreach branch $branches {
        lassign $branch clock target mode sinks
        foreach iterm $sinks {
            set inst [$iterm getInst]
            foreach {kind name value} [list String clock_domain $clock Int clock_target [expr {int($target)}]] {
                set property [odb::dbProperty_find $inst $name]
                if {$property ne "NULL"} {
                    odb::dbProperty_destroy $property
                }
                odb::db${kind}Property_create $inst $name $value
            }
        }
    }
}

proc stored_target {inst} {
    set clock  [odb::dbStringProperty_find $inst clock_domain]
    set target [odb::dbIntProperty_find $inst clock_target]
    if {$clock eq "NULL" || $target eq "NULL"} {
        return {}
    }
    return [list [$clock getValue] [$target getValue]]
}

# The branches of the present tree, from the targets kept by the tree
# stage. Every net that drives the clock pin (CLK of a flop, clk of a
# macro) of a kept sink is a leaf.
proc stored_branches {block} {
    set branches {}
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set groups [dict create]
        set others 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set stored [stored_target $inst]
            if {[llength $stored] == 0 || [[$iterm getMTerm] getName] ni {CLK clk}} {
                incr others
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                lassign $stored clock target
                lappend branches [list $clock $target sinks [list $iterm] [get_full_name [sta_pin $iterm]]]
                incr kept
                incr others
                continue
            }
            dict lappend groups $stored $iterm
        }
        if {[dict size $groups] == 0} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set single [expr {[dict size $groups] == 1 && $others == 0 && [is_clock_buffer $driver]}]
        dict for {stored sinks} $groups {
            lassign $stored clock target
            lappend branches [list $clock $target [expr {$single ? "driver" : "sinks"}] $sinks [$net getName]]
            incr kept [llength $sinks]
        }
    }
    utl::info FLW 75 "[llength $branches] leaf branches hold $kept kept clock pins."
    return $branches
}

# ----------------------------------------------------------------------
# Insertion trim
# ----------------------------------------------------------------------

proc branch_mean {branch corner} {
    lassign $branch clock target mode sinks
    sta::find_timing
    set total 0.0
    set count 0
    foreach iterm $sinks {
        set insertion [pin_insertion [sta_pin $iterm] $clock $corner]
        if {$insertion ne ""} {
            set total [expr {$total + $insertion}]
            incr count
        }
    }
    return [expr {$count > 0 ? $total / $count : 0.0}]
}

# A leaf buffer gets its trim buffers in front of its input, where a
# BUFx4 drives one pin. Other sinks, macro pins among them, get them in
# front of their own pins.
proc add_trim_buffer {branch buffer} {
    lassign $branch clock target mode sinks
    set driver [[[lindex $sinks 0] getNet] getFirstOutput]
    if {$mode eq "driver"} {
        lassign [[$driver getInst] getLocation] x y
        set pins [sta_pin [[$driver getInst] findITerm A]]
    } else {
        if {[llength $sinks] == 1} {
            lassign [[lindex $sinks 0] getAvgXY] found x y
        } else {
            lassign [[$driver getInst] getLocation] x y
        }
        set pins {}
        foreach iterm $sinks {
            lappend pins [sta_pin $iterm]
        }
    }
    set prefix [expr {[info exists ::trim_prefix] ? $::trim_prefix : "clock_trim"}]
    set name ${prefix}_[incr ::trim_count]_
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Every branch is brought up to its target plus the allowance. A branch
# that is already late is left as it is. Each round legalizes the new
# buffers (refresh, a command) and measures every branch again, because a
# buffer moved by the placer, or a changed load on a shared net, shifts
# branches that got none. Sinks driven straight by a trim buffer get one
# a round, since its delay depends on their load. A branch of mode
# "driver" is found again after a round by its sinks, whose net is then
# the trim buffer's and keeps mode "driver".
# The allowance is a number of ps for every branch, or a dict from
# "clock target" to the ps for that group, with a "default" entry.
proc trim_goal {allowance clock target} {
    if {[string is double -strict $allowance]} {
        return [expr {$target + $allowance}]
    }
    if {[dict exists $allowance "$clock $target"]} {
        return [expr {$target + [dict get $allowance "$clock $target"]}]
    }
    return [expr {$target + [dict get $allowance default]}]
}

proc trim_branches {branches buffer steps rounds allowance refresh} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set inserted 0
        foreach branch $branches {
            lassign $branch clock target mode sinks name
            set mean [branch_mean $branch slow]
            set step [dict get $steps $mode]
            set goal [trim_goal $allowance $clock $target]
            set count [expr {max(int(round(($goal - $mean) / $step)), 0)}]
            if {$mode eq "sinks"} {
                set count [expr {min($count, 1)}]
            }
            if {$count == 0} {
                continue
            }
            utl::info FLW 62 [format "Round %d %-12s %-60s mean %6.1f ps, goal %5.1f, %d buffers" \
                $round $clock $name $mean $goal $count]
            for {set index 0} {$index < $count} {incr index} {
                add_trim_buffer $branch $buffer
                incr inserted
            }
        }
        utl::info FLW 74 "Round $round: $inserted trim buffers."
        incr total $inserted
        if {$inserted == 0} {
            break
        }
        eval $refresh
    }
    return $total
}

# Leaf means by domain and target
proc report_branch_means {branches} {
    set groups {}
    set late {}
    foreach branch $branches {
        lassign $branch clock target mode sinks name
        set mean [branch_mean $branch slow]
        dict lappend groups "$clock $target" $mean
        lappend late [list $mean $clock $target $name]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 7] {
        lassign $entry mean clock target name
        utl::info FLW 78 [format "Late leaf %-12s %3d %-60s mean %6.1f ps" $clock $target $name $mean]
    }
    dict for {group means} $groups {
        utl::info FLW 63 [format "%-18s %4d leaves, mean %6.1f ps, lowest %6.1f, highest %6.1f" $group [llength $means] \
            [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    }
}

# ----------------------------------------------------------------------
# Trunk split
# ----------------------------------------------------------------------

# A clock net driven by a buffer, whose loads are all buffers, with more
# than max_loads of them or wider than max_span um, is split into slabs
# along its longer side, each driven by a copy of its buffer from the same
# input net. The leaf split of the tree stage doubled the loads of the
# nets above the leaves: one of 27 leaf buffers over 134 um read 92 ps of
# slew and put 70 ps of wire ahead of its far leaves on the global routes
# (runs/route.rst, section 9).
proc split_trunks {block max_loads max_span} {
    set splits 0
    set copies 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
            continue
        }
        set buffer [$driver getInst]
        set loads [net_loads $net]
        if {[llength $loads] < 2} {
            continue
        }
        set buffers 1
        foreach iterm $loads {
            if {![is_clock_buffer [$iterm getInst]]} {
                set buffers 0
                break
            }
        }
        if {!$buffers} {
            continue
        }
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set span [expr {double($width + $height) / [$block getDbUnitsPerMicron]}]
        set parts [expr {max(int(ceil([llength $loads] / double($max_loads))), int(ceil($span / $max_span)))}]
        set parts [expr {min($parts, [llength $loads])}]
        if {$parts < 2} {
            continue
        }
        set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
        set input [[$buffer findITerm A] getNet]
        set size [expr {double([llength $points]) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set slab [lrange $points [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
            set cx [expr {int([tcl::mathop::+ {*}[lmap point $slab {lindex $point 1}]] / [llength $slab])}]
            set cy [expr {int([tcl::mathop::+ {*}[lmap point $slab {lindex $point 2}]] / [llength $slab])}]
            if {$part == 0} {
                set copy $buffer
            } else {
                set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_tsplit$part"]
                set copy_net [odb::dbNet_create $block "[$net getName]_tsplit$part"]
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
        }
        incr splits
    }
    utl::info FLW 79 "$splits trunk nets split, $copies trunk buffer copies."
}

# ----------------------------------------------------------------------
# Fine trim
# ----------------------------------------------------------------------

# A trim buffer adds about 28 ps, so the coarse rounds leave each branch
# anywhere within 14 ps of its goal. In run main7 the leaves of one group
# then fell into two bands about 25 ps apart (clknet_leaf_1_clock_root_regs
# at 331 to 336 ps at SS, its copy _split1, one trim buffer more, at 357 to
# 360), which took 25 of the 98.1 ps of core skew. Here the leaf buffer
# and up to two trim buffers straight in front of it change flavour,
# which keeps their footprint and pins, so that the global routes stand.
# The steps are the Liberty delays at SS against the LVT cell, for a 30 ps
# input slew into 25 fF at a leaf buffer and into 2.3 fF (a leaf buffer's
# input) at a trim buffer.
set fine_trim_steps {
    leaf {SL -6.0 R 9.5}
    trim {SL -5.3 R 8.9}
}
# A leaf buffer with more sinks than this keeps its flavour when the
# slower one would serve: the RVT cell's output slew is about 15% more.
set fine_trim_slow_leaf_sinks 20

# Trim buffers straight in front of a leaf buffer, nearest first
proc trim_chain {leaf} {
    set chain {}
    set inst $leaf
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [net_loads $net]] != 1} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match clock_*trim_* [$inst getName]]} {
            break
        }
        lappend chain $inst
    }
    return $chain
}

# Choices of flavour for one cell: {tag step} pairs, LVT (no step) first
proc flavour_choices {inst steps allow_slow} {
    set choices {{L 0.0}}
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        return $choices
    }
    dict for {tag step} $steps {
        if {$step > 0 && !$allow_slow} {
            continue
        }
        lappend choices [list $tag $step]
    }
    return $choices
}

# allowance as for trim_branches. Every branch is measured before any
# cell changes: a swap drops the parasitics of the nets on the swapped
# cell, the trunk net above a leaf among them, and its sibling leaves
# then read early. In the first trim of run main8, with a measurement
# after each swap, the core leaves went from 345.0-378.7 ps to
# 352.4-391.3 ps at SS and the latest quarter leaf from 454.5 to 475.7.
proc fine_trim {branches allowance} {
    set db [ord::get_db]
    set plans {}
    foreach branch $branches {
        lassign $branch clock target mode sinks name
        if {$mode ne "driver"} {
            continue
        }
        set rest [expr {[trim_goal $allowance $clock $target] - [branch_mean $branch slow]}]
        if {abs($rest) < 2.5} {
            continue
        }
        set leaf [[[[lindex $sinks 0] getNet] getFirstOutput] getInst]
        set cells [list $leaf]
        set options [list [flavour_choices $leaf [dict get $::fine_trim_steps leaf] \
            [expr {[llength $sinks] <= $::fine_trim_slow_leaf_sinks}]]]
        foreach inst [lrange [trim_chain $leaf] 0 1] {
            lappend cells $inst
            lappend options [flavour_choices $inst [dict get $::fine_trim_steps trim] 1]
        }
        # Every combination; the one nearest the goal, with fewest swaps
        set combos {{{} 0.0 0}}
        foreach choices $options {
            set next {}
            foreach combo $combos {
                lassign $combo tags total count
                foreach choice $choices {
                    lassign $choice tag step
                    lappend next [list [concat $tags [list $tag]] [expr {$total + $step}] \
                        [expr {$count + ($tag ne "L")}]]
                }
            }
            set combos $next
        }
        set best [lindex $combos 0]
        foreach combo $combos {
            lassign $combo tags total count
            set error [expr {abs($rest - $total)}]
            set best_error [expr {abs($rest - [lindex $best 1])}]
            if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && $count < [lindex $best 2])} {
                set best $combo
            }
        }
        lassign $best tags total count
        if {$count > 0} {
            lappend plans [list $cells $tags]
        }
    }
    set swaps 0
    foreach plan $plans {
        lassign $plan cells tags
        foreach inst $cells tag $tags {
            if {$tag eq "L"} {
                continue
            }
            set master [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _$tag]]
            if {$master eq "NULL"} {
                continue
            }
            $inst swapMaster $master
            incr swaps
        }
    }
    utl::info FLW 98 "Fine trim: $swaps cells on [llength $plans] leaves change flavour."
    return $swaps
}
