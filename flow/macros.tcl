# ======================================================================
# macros.tcl
# Frame buffer columns, channels and monitor keep-out
# ======================================================================

# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

set channel_width  11.0
set keepout_gap    24.0
set keepout_size   20.0
set keepout_x_frac 0.55
set keepout_y_frac 0.60
set macro_halo     2.0

# Macro origins sit on the site grid, and in y also on the M4 track
# pitch, so that the 0.27 um rows and the M4 pins of every bank line up.
set stack_grid 2.16

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set keepout_x [expr {$keepout_x_frac * $die_width}]
set keepout_y [expr {$keepout_y_frac * $die_height}]

# Columns from west to east: C1 and C2 around channel W, the keep-out
# gap, then C3 and C4 around channel E.
set c2_x [snap [expr {$keepout_x - $keepout_gap / 2 - $macro_width}] $core_x0 $site_width]
set c3_x [snap [expr {$keepout_x + $keepout_gap / 2}] $core_x0 $site_width]
set c1_x [snap [expr {$c2_x - $channel_width - $macro_width}] $core_x0 $site_width]
set c4_x [snap [expr {$c3_x + $macro_width + $channel_width}] $core_x0 $site_width]
set column_x      [list $c1_x $c2_x $c3_x $c4_x]
set column_orient {MY R0 MY R0}

# Three banks stacked on the keep-out centre, clamped to the core.
set stack_pitch  [expr {ceil($macro_height / $stack_grid) * $stack_grid}]
set stack_height [expr {2 * $stack_pitch + $macro_height}]
set stack_y [snap [expr {$keepout_y - $stack_height / 2}] 0 $stack_grid]
set stack_top_limit [expr {floor(($core_y1 - $stack_height) / $stack_grid) * $stack_grid}]
set stack_y [expr {min($stack_y, $stack_top_limit)}]
set stack_y [expr {max($stack_y, ceil($core_y0 / $stack_grid) * $stack_grid)}]

# ----------------------------------------------------------------------
# Banks by set
# ----------------------------------------------------------------------

# Banks 0 to 3 are A0 to A3 and banks 4 and 5 are S0 and S1. Channel W
# takes A0, A1 and S0 of both sets and channel E takes A2, A3 and S1, so
# each channel serves three banks of each set.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_frame_buffer\.(.*)\.g_bank\[(\d)\]\.} $name -> set_key bank]} {
        utl::error FLW 20 "Macro $name is not a frame buffer bank."
    }
    dict set banks $set_key $bank $inst
}
set set_keys [lsort [dict keys $banks]]
if {[llength $set_keys] != 2} {
    utl::error FLW 21 "Expected two buffer sets, found [llength $set_keys]."
}

set column_banks {{0 {0 1 4}} {1 {0 1 4}} {0 {2 3 5}} {1 {2 3 5}}}
set macro_boxes {}
foreach x $column_x orient $column_orient column $column_banks {
    lassign $column set_index bank_list
    set set_key [lindex $set_keys $set_index]
    set y [expr {$stack_y + $stack_height - $macro_height}]
    foreach bank $bank_list {
        if {![dict exists $banks $set_key $bank]} {
            utl::error FLW 22 "Bank $bank of set $set_key is missing."
        }
        set inst [dict get $banks $set_key $bank]
        $inst setOrient $orient
        $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
        $inst setPlacementStatus PLACED
        lappend macro_boxes [$inst getBBox]
        set y [expr {$y - $stack_pitch}]
    }
}
if {[llength $macro_boxes] != 12} {
    utl::error FLW 23 "Placed [llength $macro_boxes] macros, expected 12."
}

# ----------------------------------------------------------------------
# Keep-out of the process and thermal monitor
# ----------------------------------------------------------------------

set half_size [expr {$keepout_size / 2}]
set keepout [list \
    [$block micronsToDbu [expr {$keepout_x - $half_size}]] \
    [$block micronsToDbu [expr {$keepout_y - $half_size}]] \
    [$block micronsToDbu [expr {$keepout_x + $half_size}]] \
    [$block micronsToDbu [expr {$keepout_y + $half_size}]]]
odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Tapcell cuts rows at macros only, and the M1 rails cannot reach a tap
# under the obstruction, so rows are cut here around the keep-out and
# its halo.
set halo_dbu [$block micronsToDbu $macro_halo]
set cut_x0 [expr {[lindex $keepout 0] - $halo_dbu}]
set cut_x1 [expr {[lindex $keepout 2] + $halo_dbu}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] || [$box yMin] >= [lindex $keepout 3] ||
        [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set row_x0 [lindex $origin 0]
    set row_y  [lindex $origin 1]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($cut_x0 - $row_x0) / $site_dbu}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_dbu
    }
    set right_x [expr {$row_x0 + (($cut_x1 - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set right_sites [expr {($row_x1 - $right_x) / $site_dbu}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_dbu
    }
}

# ----------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------

# Every bank lies inside the core, on the site grid, and clear of the
# other banks and of the keep-out.
set site_dbu [$site getWidth]
set row_dbu  [$site getHeight]
lassign $keepout kx0 ky0 kx1 ky1
for {set i 0} {$i < 12} {incr i} {
    set box [lindex $macro_boxes $i]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 24 "A bank lies outside the core."
    }
    if {([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0} {
        utl::error FLW 25 "A bank is off the placement grid."
    }
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        utl::error FLW 26 "A bank overlaps the keep-out."
    }
    for {set j [expr {$i + 1}]} {$j < 12} {incr j} {
        set other [lindex $macro_boxes $j]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            utl::error FLW 27 "Two banks overlap."
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        $inst setPlacementStatus FIRM
    }
}
utl::info FLW 28 [format "Banks at x %.3f %.3f %.3f %.3f, stack y %.3f, keep-out centre %.3f %.3f." \
    $c1_x $c2_x $c3_x $c4_x $stack_y $keepout_x $keepout_y]
