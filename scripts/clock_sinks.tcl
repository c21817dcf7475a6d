# ======================================================================
# clock_sinks.tcl
# Insertion at SS of every clock sink that keeps a trim target, one line
# a sink, for breaking a clock report's figures down by leaf
# ======================================================================
#
# SINKS_ODB   database (default build/lucknow_ilv/final.odb)
# SINKS_PAR   a SPEF file, or "global" for a database with global routes
# SINKS_OUT   output file
#
# Each line: domain, target, instance, insertion (ps, mean of early and
# late rise arrival from the clk_core port), leaf net, leaf driver cell,
# instance and driver location (um).

source flow/config.tcl
source flow/clock_trim.tcl
suppress_message STA 1212
suppress_message STA 1111
set_thread_count $threads

foreach {name default} {SINKS_ODB build/lucknow_ilv/final.odb SINKS_PAR "" SINKS_OUT ""} {
    set value [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {$value eq ""} {
        puts "clock_sinks: $name is not set"
        exit 2
    }
    set [string tolower $name] $value
}
if {![file exists $sinks_odb]} {
    puts "clock_sinks: $sinks_odb is missing"
    exit 2
}

read_db $sinks_odb
define_corners slow
foreach lib [concat $libs_slow [list $macro_lib]] {
    read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$sinks_par eq "global"} {
    if {![grt::have_routes]} {
        puts "clock_sinks: $sinks_odb holds no global routes"
        exit 2
    }
    estimate_parasitics -global_routing
} else {
    read_spef $sinks_par
}
sta::find_timing

set block [ord::get_db_block]
set out [open $sinks_out w]
set count 0
foreach inst [$block getInsts] {
    set stored [stored_target $inst]
    if {[llength $stored] == 0} {
        continue
    }
    lassign $stored clock target
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
    }
    set insertion [pin_insertion [sta_pin $iterm] $clock slow]
    if {$insertion eq ""} {
        puts "clock_sinks: [$inst getName] has no clock arrival"
        exit 1
    }
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    puts $out [format "%s %d %s %.1f %s %s %.1f %.1f %.1f %.1f" $clock $target [$inst getName] $insertion \
        [$net getName] [[$driver getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
    incr count
}
close $out
if {$count == 0} {
    puts "clock_sinks: no sink keeps a trim target"
    exit 1
}
puts "clock_sinks: $count sinks written to $sinks_out"
