# ======================================================================
# func.sdc
# Functional mode constraints of lucknow_ilv
# ======================================================================

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: the root multiplexer selects clk_core and every scan
# flop takes its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

create_clock -name clk_core -period 888.9 [get_ports clk_core]

# ----------------------------------------------------------------------
# clk_half and clk_quarter
# ----------------------------------------------------------------------

# The divider gates pass every second and every fourth core pulse. Both
# clocks are generated from the root multiplexer output, so every
# crossing with clk_core is timed over one core period.
create_generated_clock -name clk_half    -master_clock clk_core \
    -source [get_pins u_clocking.u_root_mux.u_cell/Y] -edges {1 2 5} \
    [get_pins u_clocking.u_half_gate.kit.u_cell/GCLK]

# Same source and master as clk_half, passing one core pulse in four.
create_generated_clock -name clk_quarter -master_clock clk_core \
    -source [get_pins u_clocking.u_root_mux.u_cell/Y] -edges {1 2 9} \
    [get_pins u_clocking.u_quarter_gate.kit.u_cell/GCLK]

# ----------------------------------------------------------------------
# All clocks
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macro has a typical view only, so its delays carry 10% at every
# corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Encoder link
set encoder_inputs [get_ports {enc_valid enc_type enc_first enc_data[*]}]
set_input_delay  {*}$core_outside -max 400 $encoder_inputs
set_input_delay  {*}$core_outside -min 0   $encoder_inputs
set_output_delay {*}$core_outside -max 400 [get_ports enc_ready]
set_output_delay {*}$core_outside -min 0   [get_ports enc_ready]

# Mapper link
set mapper_outputs [get_ports {map_valid map_first map_data[*]}]
set_output_delay {*}$core_outside -max 356 $mapper_outputs
set_output_delay {*}$core_outside -min 0   $mapper_outputs

# Response stream
set response_outputs [get_ports {rsp_valid rsp_last rsp_data[*]}]
set_output_delay {*}$core_outside -max 445 $response_outputs
set_output_delay {*}$core_outside -min 0   $response_outputs
set_input_delay  {*}$core_outside -max 445 [get_ports rsp_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rsp_ready]

# Scan ports stay static through a capture but are still clocked ports,
# so they keep setup and hold checks against clk_core.
set_input_delay  {*}$core_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of its
# synchronizer. The path is bounded to one core period, so the pin
# reaches the synchronizer in the cycle in which it changes.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the arrival time of rst_n, so its first
# stage has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# A zero input delay on clk_core only gives the port a clock, so that the
# synchronizer input counts as a constrained endpoint.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
