# ======================================================================
# report_timing.tcl
# Placed timing, congestion and picture at SS func
# ======================================================================

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set reports   $build_dir/reports
set_thread_count $threads
file mkdir $reports

suppress_message STA 1212
read_db $build_dir/placed.odb
foreach lib [concat $libs_slow [list $macro_lib]] {
    read_liberty $lib
}

utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $sdc_log]} {
    utl::error FLW 50 "$sdc_file gave warnings."
}
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Slack figures of one parasitic estimate, and its 20 worst endpoints
# over every path group.
proc report_stage {stage summary reports} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt

    puts $summary [format "%-30s %10.1f ps" "$stage worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "%-30s %10.1f ps" "$stage total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "%-30s %10d" "$stage failing endpoints" [sta::endpoint_violation_count max]]
    foreach clock {clk_core clk_half clk_quarter} {
        set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
        if {[llength $paths] > 0} {
            puts $summary [format "%-30s %10.1f ps" "$stage worst slack $clock" [get_property [lindex $paths 0] slack]]
        }
    }

    set endpoints [open $reports/${stage}_endpoints.rpt w]
    puts $endpoints [format "%9s  %-12s %-48s %s" slack clock endpoint startpoint]
    set rows {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        lappend rows [list [get_property $path slack] \
            [expr {$clock eq "" ? "none" : [get_property $clock full_name]}] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
        puts $endpoints [format "%9.1f  %-12s %-48s %s" {*}$row]
    }
    close $endpoints
}

set summary [open $reports/place_summary.txt w]
estimate_parasitics -placement
report_stage placement $summary $reports

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage route $summary $reports
close $summary

report_design_area
puts [read [open $reports/place_summary.txt]]

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

if {[gui::enabled]} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false

    # Highlight groups 0 to 7 are green, yellow, cyan, magenta, red, dark
    # green, dark magenta and blue. Other cells stay grey.
    set groups {
        {u_schedule_table u_config}
        {u_splitter}
        {u_ingress u_row_queue}
        {u_amp_permuter u_sign_permuter}
        {u_bank_writer}
        {u_frame_buffer}
        {u_derotator}
        {u_level_router}
    }
    for {set group 0} {$group < [llength $groups]} {incr group} {
        foreach unit [lindex $groups $group] {
            select -name "${unit}.*" -type Inst -highlight $group
        }
    }
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    save_image -area [list 0 0 $width $height] -resolution [expr {$width / 480.0}] \
        [file normalize $build_dir/placed.png]
}
