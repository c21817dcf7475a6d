# ======================================================================
# floorplan.tcl
# Scan swap, die sizing, rows, macros and pins
# ======================================================================

source flow/config.tcl
source flow/scan_insert.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------

suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [concat $libs_slow [list $macro_lib]] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name

# Every SDC warning stops the flow, so a constraint that matches nothing
# cannot pass unnoticed.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+} $sdc_log]} {
    utl::error FLW 10 "$sdc_file gave warnings."
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

scan_swap_flops

# ----------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps are estimated as two end caps and one tap every 2 x tap_distance
# for each row. They take well under 1% of the core, so the estimate
# moves the utilization by a few tenths of a point at most.
set utilization  0.54
set aspect_ratio 1.2
set tap_area     [expr {0.108 * $row_height}]
set tap_distance 25.0

set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width  [expr {$core_height * $aspect_ratio}]
    set taps [expr {$core_height / $row_height * (2 + $core_width / (2 * $tap_distance))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# The die is 1.2 wide to 1 high with an equal margin m around the core,
# so (1.2 H - 2m)(H - 2m) equals the core area. The margin is a multiple
# of the row height and of the M4 pitch.
set m 2.16
set die_height  [expr {(4.4 * $m + sqrt(19.36 * $m * $m - 4.8 * (4 * $m * $m - $core_area))) / 2.4}]
set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
set core_width  [expr {round(($core_area / $core_height) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $m}]
set die_height  [expr {$core_height + 2 * $m}]

utl::info FLW 11 [format "Cells %.1f um2, macros %.1f um2, about %.0f taps." $cell_area $macro_area $taps]
utl::info FLW 12 [format "Die %.3f x %.3f um, core %.3f x %.3f um." $die_width $die_height $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement resizes cells, so the floorplan check reads the cell area of
# this stage from the database.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# ----------------------------------------------------------------------
# Macros, keep-out and pins
# ----------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

write_db $build_dir/floorplan.odb
