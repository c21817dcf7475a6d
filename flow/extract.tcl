# ======================================================================
# extract.tcl
# Parasitic extraction of the final database
# ======================================================================

source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

# A session of its own, because extraction drops the router's patches
# from the database, which is therefore not written here.
# EXTRACT_STAGE names the database: final (default) or routed, for the
# hold repair after detailed routing.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "final"}]
if {$stage ni {final routed}} {
    utl::error FLW 131 "EXTRACT_STAGE must be final or routed, not $stage."
}
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
