# ======================================================================
# shift.sdc
# Scan shift mode constraints of lucknow_ilv
# ======================================================================

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: the root multiplexer selects scan_clk and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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
# Ports on scan_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay  {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# The functional links carry no data while the chains shift. They keep
# their functional budgets, now against scan_clk, so that every port
# path is still checked for setup and hold.
set encoder_inputs [get_ports {enc_valid enc_type enc_first enc_data[*]}]
set_input_delay  {*}$scan_outside -max 400 $encoder_inputs
set_input_delay  {*}$scan_outside -min 0   $encoder_inputs
set_output_delay {*}$scan_outside -max 400 [get_ports enc_ready]
set_output_delay {*}$scan_outside -min 0   [get_ports enc_ready]

set mapper_outputs [get_ports {map_valid map_first map_data[*]}]
set_output_delay {*}$scan_outside -max 356 $mapper_outputs
set_output_delay {*}$scan_outside -min 0   $mapper_outputs

set response_outputs [get_ports {rsp_valid rsp_last rsp_data[*]}]
set_output_delay {*}$scan_outside -max 445 $response_outputs
set_output_delay {*}$scan_outside -min 0   $response_outputs
set_input_delay  {*}$scan_outside -max 445 [get_ports rsp_ready]
set_input_delay  {*}$scan_outside -min 0   [get_ports rsp_ready]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of its
# synchronizer. The path keeps its functional bound of one core period,
# so the pin reaches the synchronizer in the cycle in which it changes.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the arrival time of rst_n, so its first
# stage has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# A zero input delay on scan_clk only gives the port a clock, so that
# the synchronizer input counts as a constrained endpoint.
set_input_delay {*}$scan_outside 0 [get_ports rst_n]
