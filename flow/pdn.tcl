# ======================================================================
# pdn.tcl
# Tap cells and power grid
# ======================================================================

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set_thread_count $threads

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# A tap every 25 um along each row keeps every cell within 30 um of a
# tap on both wells. The 2 um halo cuts rows around banks and keep-out.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# The M8 and M9 mesh at 10.8 um keeps every row within 6 um of a VDD
# strap pair. At 21.6 um the top rows lay 14 um from the last one and
# read a static drop of 2.17% (run main6).
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

# Default via arrays from M6 up break the cut spacing of the deck, so the
# upper connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------

# M5 straps cross the bank's own M4 rails and meet the core M6 straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $macro_name -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
            incr floating
        }
    }
}
if {$floating > 0} {
    utl::error FLW 31 "$floating supply pins are not connected."
}

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
utl::teeStringBegin
check_power_grid -net VDD
check_power_grid -net VSS
set grid_log [utl::teeStringEnd]
if {[regexp {WARNING PSM-\d+|ERROR PSM-\d+} $grid_log]} {
    utl::error FLW 32 "The power grid check failed."
}

write_db $build_dir/pdn.odb
