# ======================================================================
# views_readback.tcl
# Read-back checks of the hand-off views
# ======================================================================

# Exit status 1 when the view is rejected and 2 when the check cannot
# be made.

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set check     [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : ""}]
set view_file [expr {[info exists ::env(VIEW_FILE)] ? $::env(VIEW_FILE) : ""}]
set reference [expr {[info exists ::env(VIEW_REFERENCE)] ? $::env(VIEW_REFERENCE) : "$build_dir/views/work/reference.txt"}]
set netlist   [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$build_dir/views/$design_name.v"}]

proc stop {reason} {
    puts "views_readback: $reason"
    exit 2
}

proc reject {reason} {
    puts "views_readback: [file tail $::view_file] rejected: $reason"
    exit 1
}

# Warning and error lines of captured tool output, less the allowed ones
proc complaints {text {allowed {}}} {
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\s*\[?(WARNING|ERROR|Warning|Error)\M} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp -- $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            lappend found [string trim $line]
        }
    }
    return $found
}

proc reject_complaints {what found} {
    if {[llength $found] > 0} {
        reject "$what complained [llength $found] times, first: [lindex $found 0]"
    }
}

# Key and values of each line of the reference
proc read_reference {} {
    if {![file exists $::reference]} {
        stop "reference $::reference is missing"
    }
    set handle [open $::reference]
    set facts [dict create obstruction {}]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 0} {
            continue
        }
        set values [lassign $line key]
        if {$key eq "obstruction"} {
            dict lappend facts obstruction $values
        } else {
            dict set facts $key $values
        }
    }
    close $handle
    foreach key {top die ports signal_ports} {
        if {![dict exists $facts $key]} {
            stop "reference $::reference has no $key line"
        }
    }
    return $facts
}

# Kit Liberty and netlist in sta, for the SPEF and SDC checks
proc link_netlist {top} {
    global libs_slow macro_lib netlist
    if {![file exists $netlist]} {
        stop "netlist $netlist is missing"
    }
    suppress_msg 1212
    foreach lib [concat $libs_slow [list $macro_lib]] {
        read_liberty $lib
    }
    if {[catch {read_verilog $netlist; link_design $top} message]} {
        stop "netlist $netlist does not link: $message"
    }
}

if {$check ni {reference lef netlist netlist_pg liberty spef sdc}} {
    stop "VIEW_CHECK must be reference, lef, netlist, netlist_pg, liberty, spef or sdc, not '$check'"
}

# The reference, LEF and netlist checks run in openroad, the others in
# sta.
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
if {$in_openroad != ($check in {reference lef netlist netlist_pg})} {
    stop "the $check check runs in [expr {$in_openroad ? "sta" : "openroad"}]"
}
if {$check ne "reference" && ![file exists $view_file]} {
    reject "the file is missing"
}

# ----------------------------------------------------------------------
# Reference from the final database
# ----------------------------------------------------------------------

if {$check eq "reference"} {
    set odb_file $build_dir/final.odb
    if {![file exists $odb_file]} {
        stop "$odb_file is missing"
    }
    read_db $odb_file
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set ports  [$block getBTerms]
    set signal_ports 0
    foreach bterm $ports {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }

    file mkdir [file dirname $reference]
    set handle [open $reference w]
    puts $handle "top          [$block getName]"
    puts $handle [format "die          %.4f %.4f %.4f %.4f" \
        [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
        [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
    puts $handle "ports        [llength $ports]"
    puts $handle "signal_ports $signal_ports"
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        puts $handle [format "obstruction  %s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
            [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
    close $handle
    puts "views_readback: reference of [$block getName] in $reference"
    exit 0
}

set facts [read_reference]
set top   [dict get $facts top]
lassign [dict get $facts die] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------

if {$check eq "lef"} {
    read_lef $tech_lef
    utl::teeStringBegin
    set failed [catch {read_lef $view_file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        reject "read_lef failed: [lindex [concat [complaints $text] [list $message]] 0]"
    }
    reject_complaints read_lef [complaints $text]

    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        reject "no macro $top"
    }
    if {[$master getType] ne "BLOCK"} {
        reject "macro $top is of class [$master getType], not BLOCK"
    }

    set pins [$master getMTerms]
    if {[llength $pins] != [dict get $facts ports]} {
        reject "macro $top has [llength $pins] pins, the block [dict get $facts ports] ports"
    }
    foreach pin $pins {
        if {[llength [$pin getMPins]] == 0} {
            reject "pin [$pin getName] has no shape"
        }
    }

    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    if {abs($width - ($die_x1 - $die_x0)) > 0.0005 || abs($height - ($die_y1 - $die_y0)) > 0.0005} {
        reject [format "macro $top is %.3f x %.3f um, the die %.3f x %.3f um" $width $height \
            [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
    }

    # Keep-outs of the block, counted from its die corner
    foreach obstruction [dict get $facts obstruction] {
        lassign $obstruction layer x0 y0 x1 y1
        set covered 0
        foreach box [$master getObstructions] {
            set box_layer [$box getTechLayer]
            if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} {
                continue
            }
            if {[$box xMin] <= round(($x0 - $die_x0) * $micron) && [$box yMin] <= round(($y0 - $die_y0) * $micron)
                    && [$box xMax] >= round(($x1 - $die_x0) * $micron) && [$box yMax] >= round(($y1 - $die_y0) * $micron)} {
                set covered 1
            }
        }
        if {!$covered} {
            reject "no obstruction on $layer covers the keep-out $x0 $y0 $x1 $y1"
        }
    }
    puts [format "views_readback: %s: macro %s, %d pins, %.3f x %.3f um, %d keep-out boxes covered" \
        [file tail $view_file] $top [llength $pins] $width $height [llength [dict get $facts obstruction]]]
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

if {$check in {netlist netlist_pg}} {
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef]] {
        read_lef $lef
    }
    foreach lib [concat $libs_slow [list $macro_lib]] {
        read_liberty $lib
    }

    # Taps and fillers have no Liberty, and the macro's Liberty has no
    # supply pins.
    set allowed {{ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S* has no liberty cell}}
    if {$check eq "netlist_pg"} {
        lappend allowed {STA-0201\] .* port (VDD|VSS) not found}
    }
    utl::teeStringBegin
    set failed [catch {read_verilog $view_file; link_design $top} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        reject "read_verilog or link_design failed: [lindex [concat [complaints $text $allowed] [list $message]] 0]"
    }
    reject_complaints "read_verilog and link_design" [complaints $text $allowed]

    set expected [dict get $facts [expr {$check eq "netlist" ? "signal_ports" : "ports"}]]
    set block [ord::get_db_block]
    set ports [llength [$block getBTerms]]
    if {$ports != $expected} {
        reject "module $top has $ports ports, $expected expected"
    }
    puts "views_readback: [file tail $view_file]: module $top linked, $ports ports, [llength [$block getInsts]] instances"
}

# ----------------------------------------------------------------------
# Liberty timing model
# ----------------------------------------------------------------------

if {$check eq "liberty"} {
    sta::redirect_string_begin
    set failed [catch {read_liberty $view_file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        reject "read_liberty failed: $message"
    }
    reject_complaints read_liberty [complaints $text]

    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        reject "[llength $cells] cells named $top"
    }
    set cell [lindex $cells 0]

    set ports 0
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                $members next
                incr ports
            }
            $members finish
        } else {
            incr ports
        }
    }
    $iterator finish
    if {$ports != [dict get $facts ports]} {
        reject "cell $top has $ports ports, the block [dict get $facts ports]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
        reject "cell $top has no timing arcs"
    }
    puts "views_readback: [file tail $view_file]: cell $top, $ports ports, $arcs arc sets"
}

# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

if {$check eq "spef"} {
    link_netlist $top
    sta::redirect_string_begin
    set failed [catch {read_spef $view_file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        reject "read_spef failed: $message"
    }
    reject_complaints read_spef [complaints $text]

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
        puts $report
        stop "report_parasitic_annotation gave no driver counts"
    }
    if {$partial > 0} {
        reject "$partial drivers are partly annotated"
    }

    # An unannotated driver passes only when its net has no load.
    set listed {}
    foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $report] 1] \n] {
        if {[string trim $line] ne ""} {
            lappend listed [string trim $line]
        }
    }
    set loaded {}
    foreach name $listed {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            stop "unannotated driver $name is not in the netlist"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] > 0} {
            lappend loaded $name
        }
    }
    if {[llength $listed] != $unannotated} {
        puts $report
        stop "report_parasitic_annotation counts $unannotated unannotated drivers and lists [llength $listed]"
    }
    if {[llength $loaded] > 0} {
        reject "[llength $loaded] loaded nets have no parasitics, first driver [lindex $loaded 0]"
    }
    puts "views_readback: [file tail $view_file]: every loaded net annotated, $unannotated drivers without load"
}

# ----------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------

if {$check eq "sdc"} {
    link_netlist $top
    sta::redirect_string_begin
    set failed [catch {read_sdc $view_file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        reject "read_sdc failed: $message"
    }
    reject_complaints read_sdc [complaints $text]

    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] == 0} {
        reject "no clock is defined"
    }
    puts "views_readback: [file tail $view_file]: read on $top, clocks [lsort $clocks]"
}
