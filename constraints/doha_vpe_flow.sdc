# Doha-VPE flow constraints

# Clock: 800 MHz functional clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets by 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]

# Drive and load every port
set data_inputs [get_ports -quiet {rst_n in_* out_ready cp_* scan_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# Budget the ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inbound port, west edge
set_input_delay {*}$outside -max 560 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$outside -max 560 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Outbound port, east edge
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 500 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_last out_data[*]}]

# Control processor, reset and scan, south edge
set_input_delay {*}$outside -max 440 [get_ports {rst_n cp_start cp_halt scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cp_start cp_halt scan_en scan_in[*]}]
set_output_delay {*}$outside -max 440 [get_ports {cp_event cp_event_code[*] cp_busy cp_error scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cp_event cp_event_code[*] cp_busy cp_error scan_out[*]}]

# Write-back stage
# Keep 40% of the period free on the paths into the write-back registers, since the planned
# rounding and saturation of the write-back value will be added on them by an ECO
set_max_delay 750 -to [get_cells {u_vec.wb_data*}]
