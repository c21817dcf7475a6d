# ======================================================================
# clock_report.tcl
# Insertion, skew and cross-ratio skew at one corner
# CLOCK_SPEF names extracted parasitics, or "global" for a database with
# global routes; without it the placement estimate is used.
#
# Exit status 1 when a target is missed, a domain reaches no sink, a
# sink is unclocked or a path group has no register pair.
# ======================================================================

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set odb_file  [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/cts.odb"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set corner    [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set reports   $build_dir/reports
set_thread_count $threads
file mkdir $reports

if {$corner ni {slow fast}} {
    utl::error FLW 129 "CLOCK_CORNER must be slow or fast, not $corner."
}

# One corner a session, so that a divided clock never takes the latency
# of another corner up to its gate.
suppress_message STA 1212
read_db $odb_file
foreach lib [concat [set libs_$corner] [list $macro_lib]] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef_file eq "global"} {
    # A globally routed database: parasitics from its routing guides
    estimate_parasitics -global_routing
} elseif {$spef_file ne ""} {
    read_spef $spef_file
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
sta::find_timing

# ----------------------------------------------------------------------
# Insertion at every sink
# ----------------------------------------------------------------------

set domains       {clk_core clk_half clk_quarter}
set targets       {clk_core 350 clk_half 420 clk_quarter 420}
set skew_limit    80
set target_margin 0.05

# Rise insertion of every clock at a pin, in ps, as the mean of early and
# late arrival. Every clock rises at 0, so an arrival is its insertion.
proc pin_insertions {pin} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                dict lappend times $clock [$path arrival]
            }
        }
        $paths finish
    }
    set insertions {}
    dict for {clock values} $times {
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
        dict set insertions $clock [expr {$middle * 1e12}]
    }
    return $insertions
}

# Sinks are register clock pins and macro clock pins. Clock gates are
# part of the tree and are left out. A sink belongs to the slowest clock
# that reaches it.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sink_pins $pin
    }
}
foreach cell [get_cells -filter "ref_name == $macro_name" *] {
    lappend sink_pins [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}

set misses 0
set sink_domain {}
set sink_time   {}
set domain_times {}
set unclocked 0
foreach pin $sink_pins {
    set insertions [pin_insertions $pin]
    set chosen ""
    foreach clock $domains {
        if {[dict exists $insertions $clock]} {
            set chosen $clock
        }
    }
    if {$chosen eq ""} {
        incr unclocked
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set sink_domain $instance $chosen
    dict set sink_time   $instance [dict get $insertions $chosen]
    dict lappend domain_times $chosen [dict get $insertions $chosen]
}

# ----------------------------------------------------------------------
# Cross-ratio pairs
# ----------------------------------------------------------------------

# Every capture instance of a timed path between two domains is paired
# with each instance of the launch domain in its fan-in. The difference
# is capture insertion minus launch insertion.
proc cross_ratio {launch capture sink_domain sink_time} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set late  {-1e9 "" ""}
    set early {1e9 "" ""}
    set pairs 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $endpoint]]] > 0} {
            continue
        }
        set capture_instance [get_full_name [get_cells -of_objects $endpoint]]
        if {![dict exists $sink_time $capture_instance]} {
            continue
        }
        set capture_time [dict get $sink_time $capture_instance]
        foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
            if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
                continue
            }
            set launch_instance [get_full_name [get_cells -of_objects $start]]
            if {![dict exists $sink_domain $launch_instance]
                || [dict get $sink_domain $launch_instance] ne $launch} {
                continue
            }
            incr pairs
            set difference [expr {$capture_time - [dict get $sink_time $launch_instance]}]
            if {$difference > [lindex $late 0]} {
                set late [list $difference $launch_instance $capture_instance]
            }
            if {$difference < [lindex $early 0]} {
                set early [list $difference $launch_instance $capture_instance]
            }
        }
    }
    return [list [llength $paths] $pairs $late $early]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set lines {}
lappend lines "Clock report, corner $corner"
lappend lines "Database   $odb_file"
lappend lines "Parasitics [expr {$spef_file eq "" ? "placement estimate, clock wires on M5" : $spef_file eq "global" ? "global routing estimate" : $spef_file}]"
lappend lines "Insertion is the mean of early and late arrival from the clk_core port, in ps."
lappend lines ""
lappend lines [format "%-12s %6s %8s %8s %8s %8s %8s  %s" domain sinks mean min max skew target verdict]
foreach clock $domains {
    if {![dict exists $domain_times $clock]} {
        lappend lines [format "%-12s %6d  no sink reached" $clock 0]
        incr misses
        continue
    }
    set times [dict get $domain_times $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set target [dict get $targets $clock]
    set verdict {}
    if {$corner eq "slow"} {
        lappend verdict [expr {abs($mean - $target) <= $target_margin * $target ? "insertion met" : "insertion missed"}]
    }
    lappend verdict [expr {$skew <= $skew_limit ? "skew met" : "skew missed"}]
    incr misses [llength [lsearch -all $verdict "*missed"]]
    lappend lines [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8s  %s" \
        $clock [llength $times] $mean $low $high $skew \
        [expr {$corner eq "slow" ? $target : "-"}] [join $verdict ", "]]
}
lappend lines [format "%-12s %6d" unclocked $unclocked]
if {$unclocked > 0} {
    incr misses
}
lappend lines ""

lappend lines [format "%-16s %6s %7s %9s %9s %8s  %s" group paths pairs late early worst verdict]
set worst_pairs {}
foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_quarter clk_quarter clk_core} {
    lassign [cross_ratio $launch $capture $sink_domain $sink_time] paths pairs late early
    set group "[string range $launch 4 end]->[string range $capture 4 end]"
    if {$pairs == 0} {
        lappend lines [format "%-16s %6d %7d  no register pair" $group $paths 0]
        incr misses
        continue
    }
    set worst [expr {max(abs([lindex $late 0]), abs([lindex $early 0]))}]
    if {$worst > $skew_limit} {
        incr misses
    }
    lappend lines [format "%-16s %6d %7d %9.1f %9.1f %8.1f  %s" $group $paths $pairs \
        [lindex $late 0] [lindex $early 0] $worst [expr {$worst <= $skew_limit ? "met" : "missed"}]]
    lappend worst_pairs [format "%-16s late  %s -> %s" $group {*}[lrange $late 1 2]]
    lappend worst_pairs [format "%-16s early %s -> %s" $group {*}[lrange $early 1 2]]
}
lappend lines ""
lappend lines "Late is the largest capture minus launch insertion, early the smallest."
lappend lines {*}$worst_pairs
lappend lines ""
lappend lines "Misses: $misses"

set report [open $reports/clock_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$misses > 0} {
    exit 1
}
