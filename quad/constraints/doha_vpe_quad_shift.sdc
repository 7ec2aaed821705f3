# Doha-VPE quad cluster scan shift mode

# Clock: 100 MHz shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift on, since this mode only shifts
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets by 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set data_inputs [get_ports -quiet {rst_n in_* out_ready cp_* scan_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# Budget every port 2.5 ns each way from the mean clock arrival at the cluster's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
