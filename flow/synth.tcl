# ======================================================================
# synth.tcl
# Yosys synthesis of lucknow_ilv
# ======================================================================
# yosys -c flow/synth.tcl

yosys -import
source flow/config.tcl

set out_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set lib_copy_dir $out_dir/synth_lib
file mkdir $lib_copy_dir

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# ABC reads no compressed Liberty, so every slow view is unpacked first.
# ABC also gets SLVT views whose areas are 25% larger. The flavours of a
# cell have equal areas, so without the penalty ABC takes SLVT wherever
# it breaks a tie and the share drifts above 25%.
set slvt_area_scale 1.25

set slow_libs {}
set mapping_libs {}
foreach lib $libs_slow {
    set copy $lib_copy_dir/[file tail [regsub {\.gz$} $lib {}]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $copy
    } else {
        file copy -force $lib $copy
    }
    lappend slow_libs $copy

    if {![string match *_SLVT_* $copy]} {
        lappend mapping_libs $copy
        continue
    }
    set source [open $copy]
    set scaled [open $copy.mapping w]
    while {[gets $source line] >= 0} {
        if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head area tail]} {
            set line $head[expr {$area * $slvt_area_scale}]$tail
        }
        puts $scaled $line
    }
    close $source
    close $scaled
    lappend mapping_libs $copy.mapping
}
set flop_lib [lsearch -inline $slow_libs "*SEQ_[lindex $vt_tags 0]VT_SS*"]

foreach lib $slow_libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
read_liberty -lib -overwrite -setattr liberty_cell $macro_lib

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

set json_file [open design.json]
set json [read $json_file]
close $json_file
regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]

read_slang -j $threads --top $design_name --keep-hierarchy \
    --ignore-assertions --no-implicit-memories \
    -G SCHEDULE_ENTRIES=$schedule_entries \
    {*}$rtl_files
hierarchy -check -top $design_name

select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH*

# A register whose wire carries the keep attribute is a deliberate copy
# (the per-bank read set of the frame buffer): its flop is kept too, or
# opt_merge folds the copies back into one register. The wires then lose
# the attribute, since a kept wire holds an inverter with no load once
# the flop is mapped to its QN form (six of them in run main6).
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff\[Q\] t:\$dff %i
select -assert-min 6 t:\$dff a:keep %i
setattr -unset keep w:* a:keep %i

# ----------------------------------------------------------------------
# Generic synthesis by module
# ----------------------------------------------------------------------

synth -top $design_name -run :fine
synth -top $design_name -run fine:check -noabc \
    -extra-map +/choices/kogge-stone.v

# Flops keep the names of their registers.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args

# ----------------------------------------------------------------------
# Flatten
# ----------------------------------------------------------------------

set units [tee -q -s result.string select -list $design_name/t:ilv_*]
set units [lmap unit $units {lindex [split $unit /] 1}]

flatten -noscopeinfo
opt -fast
opt_clean -purge

# ----------------------------------------------------------------------
# Mapping by unit
# ----------------------------------------------------------------------

set constraint_file $out_dir/synth_abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $buffer_cell 0]"
puts $constraint "set_load 3.898"  ;# four BUFx2 inputs
close $constraint

# Delay script
set abc_script {&get -n;&st;&dch;&nf}
for {set pass 0} {$pass < 5} {incr pass} {
    append abc_script {;&st;&syn2;&if -g -K 6;&synch2;&nf}
}
append abc_script {;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c}

set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}

# ABC names every cell afresh, so each unit is mapped on its own and its
# new cells take the unit prefix back.
foreach unit [concat $units {{}}] {
    if {$unit eq ""} {
        set scope $design_name/t:\$_*
        set prefix glue
    } else {
        set scope $design_name/*$unit.*
        set prefix $unit
    }
    abc -script +$abc_script {*}$liberty_args {*}$dont_use_args \
        -constr $constraint_file $scope
    yosys rename -enumerate -pattern $prefix.g% \
        $design_name/\$abc\$* $design_name/t:* %i
}

foreach unit $units {
    yosys rename -enumerate -pattern $unit.c% \
        $design_name/*$unit.* $design_name/t:* %i
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
yosys rename -enumerate -pattern glue.c% $design_name/t:*

check -assert -mapped
select -assert-none t:*DFFHQx4*

set stat_args {}
foreach lib [concat $slow_libs $macro_lib] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v

# Cells by threshold voltage
set vt_counts {}
foreach tag $vt_tags {
    dict set vt_counts $tag 0
}
set report [open $out_dir/synth_stat.txt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_([A-Z]+)\s*$} $line -> count tag]} {
        dict incr vt_counts $tag $count
    }
}
close $report

set standard_cells [tcl::mathop::+ {*}[dict values $vt_counts]]
set report [open $out_dir/synth_stat.txt a]
puts $report "\nCells by threshold voltage\n"
dict for {tag count} $vt_counts {
    puts $report [format "  %-5s %7d  %5.1f%%" ${tag}VT $count [expr {100.0 * $count / $standard_cells}]]
}
close $report
