# Doha-VPE quad cluster flow constraints

# Clock: 800 MHz functional clock, as in the PE
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets by 5% each way; the PEs' timing views have all three corners
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set data_inputs [get_ports -quiet {rst_n in_* out_ready cp_* scan_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# Budget the ports from the mean clock arrival at the cluster's own registers, which the tree
# clocks with the PEs' internal registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inbound port, west edge, straight to u_pe0
set_input_delay {*}$outside -max 560 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$outside -max 560 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Outbound port, east edge, straight from u_pe3
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 500 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_last out_data[*]}]

# Control processor, reset and scan, south edge
set_input_delay {*}$outside -max 440 [get_ports {rst_n cp_start[*] cp_halt[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cp_start[*] cp_halt[*] scan_en scan_in[*]}]
set_output_delay {*}$outside -max 440 [get_ports {cp_event[*] cp_event_code[*] cp_busy[*] cp_error[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cp_event[*] cp_event_code[*] cp_busy[*] cp_error[*] scan_out[*]}]
