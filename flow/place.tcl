# ======================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ======================================================================

source flow/config.tcl
source flow/scan_insert.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set_thread_count $threads
file mkdir $build_dir/reports

suppress_message STA 1212
read_db $build_dir/pdn.odb
foreach lib [concat $libs_slow [list $macro_lib]] {
    read_liberty $lib
}

utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $sdc_log]} {
    utl::error FLW 40 "$sdc_file gave warnings."
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# A first pass without the pins gives the pin placer the cell positions.
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -density $density

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set chains [scan_stitch_chains 32 2.7]
set chain_report [open $build_dir/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-12s %s" chain domain flops]
foreach chain $chains {
    puts $chain_report [format "%-6s %-12s %s" {*}$chain]
}
close $chain_report
utl::info FLW 41 "Stitched [llength $chains] scan chains."

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Case analysis holds scan_en constant, and repair would leave its net of
# one load per flop unbuffered. It is lifted for the repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Every endpoint is constrained once the chains end on their ports. The
# timer lists an endpoint bounded only by set_max_delay (the reset pin's
# first synchronizer stage) as unconstrained, so such an endpoint passes
# when a timed path reaches it. Port budgets are judged by sign-off.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set untimed {}
set listing 0
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (is|are) \S+ unconstrained endpoint} $line]} {
        set listing 1
    } elseif {[regexp {^Warning} $line]} {
        lappend untimed $line
        set listing 0
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        set pattern [string map {[ \\[ ] \\]} $endpoint]
        set pins [concat [get_pins -quiet $pattern] [get_ports -quiet $endpoint]]
        if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins]] == 0} {
            lappend untimed $endpoint
        }
    }
}
if {[llength $untimed] > 0} {
    utl::error FLW 42 "check_setup found [llength $untimed] untimed items: [lrange $untimed 0 9]"
}

# Repair buffers join the supply nets here.
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    utl::error FLW 43 "$floating supply pins are not connected."
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/placed.odb
