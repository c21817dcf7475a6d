# ======================================================================
# final.tcl
# Filler cells and the final database, DEF and netlist
# ======================================================================

source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

# FINAL_FROM names the database: eco_insert (the default, after the
# swaps and delay cells of flow/eco.tcl), eco (swaps only) or routed.
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco_insert"}]
if {$from ni {routed eco eco_insert}} {
    utl::error FLW 94 "FINAL_FROM must be routed, eco or eco_insert, not $from."
}
read_db $build_dir/$from.odb
set block [ord::get_db_block]

# Plain fillers close every row after routing. Decap cells carry M1
# shapes that can break spacing to the finished wires, so none are used.
# The placer fills a gap with cells of its neighbours' threshold flavour
# (DPL-0050 without them), so fillers of every flavour in use are given.
set fillers {}
foreach tag $vt_tags {
    foreach size {FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Each port's net carries the port's name. The output buffers of the
# tree stage put the port on a new net named like the buffer, and the
# netlist then gave an internal net the port's name and a net the
# instance's name, which yosys rejected (run main6).
foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $port} {
        continue
    }
    set inner [$block findNet $port]
    if {$inner ne "NULL"} {
        $inner rename "[regsub -all {[^A-Za-z0-9]} $port _]_inner"
    }
    $net rename $port
    utl::info FLW 104 "Net of port $port renamed from the buffer's name."
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    utl::error FLW 132 "$floating supply pins are not connected."
}

# The database and DEF are written before any extraction, which would
# drop the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
