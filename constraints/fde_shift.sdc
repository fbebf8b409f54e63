# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# test controls
# scan_mode holds the reset bypass and the clock gates in their test setting for the whole pattern
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fab_clk]

# core ports
# the tester drives every port of a domain against that domain's shift clock
set core_inputs [get_ports {core_rst_n smp_valid smp_data[*] tap_valid tap_data[*] chip_ready scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tap_ready chip_valid chip_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 12.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 12.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
    ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$fabric_edge -max 12.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 12.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# clock crossings
# the bounds start at the registers only, because scan_en is driven against core_clk and reaches the
# fab_clk flops as an ordinary tester input that the 40 ns shift cycle times
# a pattern captures in one domain at a time and the functional handshake still separates the two
# trees, so register paths between them keep the functional bound
set_max_delay -ignore_clock_latency 8.0 -from [all_registers -clock fab_clk] -to [get_clocks core_clk]
# words from the register file are taken only after their synchronized request
set_false_path -hold -from [all_registers -clock fab_clk] -to [get_clocks core_clk]
# status and acknowledge back to the register file follow the same handshake
set_max_delay -ignore_clock_latency 8.0 -from [all_registers -clock core_clk] -to [get_clocks fab_clk]
# held status words are read only after their acknowledge has crossed
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks fab_clk]
