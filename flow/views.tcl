# ======================================================================
# views.tcl
# Hand-off views of the final database
# ======================================================================

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set step      [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "layout"}]
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set views     $build_dir/views

if {$step ni {layout model constraints}} {
    utl::error FLW 110 "VIEW_STEP must be layout, model or constraints, not $step."
}
if {$corner ni {slow fast}} {
    utl::error FLW 111 "VIEW_CORNER must be slow or fast, not $corner."
}

# write_timing_model counts a driving cell into every arc, so a model
# SDC that sets one is refused.
if {$step eq "model"} {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*set_driving_cell} $text]} {
        utl::error FLW 113 "$sdc_file sets a driving cell, which the timing model would count into every arc."
    }
}

file mkdir $views
read_db $build_dir/final.odb

# ----------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------

if {$step eq "layout"} {
    # Every occupied layer becomes one obstruction over the block, which
    # also covers the monitor keep-out on M1 to M4.
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
    write_verilog $views/$design_name.v
    write_verilog -include_pwr_gnd $views/${design_name}_pg.v
}

# ----------------------------------------------------------------------
# Timing model or constraints of one corner
# ----------------------------------------------------------------------

if {$step in {model constraints}} {
    suppress_message STA 1212
    foreach lib [concat [set libs_$corner] [list $macro_lib]] {
        read_liberty $lib
    }
    source $platform_dir/setRC.tcl

    # Parasitics come before the SDC, so that at_mean_arrival picks its
    # reference registers on the extracted wires, as sign-off does.
    if {$spef_file ne ""} {
        read_spef $spef_file
    } else {
        utl::warn FLW 112 "No SPEF given: placement estimates stand in for the parasitics."
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output.
if {$step eq "model"} {
    set code [string tolower [dict get $corner_codes $corner]]
    write_timing_model -library_name ${design_name}_$code -cell_name $design_name \
        $views/${design_name}_$code.lib
}

if {$step eq "constraints"} {
    set mode [file rootname [file tail $sdc_file]]
    write_sdc -no_timestamp $views/${design_name}_$mode.sdc
}
