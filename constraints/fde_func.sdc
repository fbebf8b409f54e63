# clocks
# The core clock's period is 8.138 ns, the 122.88 MHz grade (32 times the chip rate), which also
# serves 115 MHz (8.695 ns, the specification's longest). CORE_PERIOD in the environment sets
# another for a trial; every budget below that is written from the period follows it.
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.138
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# test controls
# scan_mode selects the reset bypass and the shift clocking, which are timed in the shift mode only
set_case_analysis 0 [get_ports scan_mode]
# scan_en moves every scan flop onto its scan input and opens the clock gates, which only shift needs
set_case_analysis 0 [get_ports scan_en]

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

# sample stream
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -max 4.3 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# tap stream
set tap_inputs [get_ports {tap_valid tap_data[*]}]
set_input_delay {*}$core_edge -max 3.5 $tap_inputs
set_input_delay {*}$core_edge -min 0.0 $tap_inputs
set_output_delay {*}$core_edge -max 3.5 [get_ports tap_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports tap_ready]

# chip stream
set_input_delay {*}$core_edge -max 3.5 [get_ports chip_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports chip_ready]
set chip_outputs [get_ports {chip_valid chip_data[*]}]
set_output_delay {*}$core_edge -max 3.5 $chip_outputs
set_output_delay {*}$core_edge -min 0.0 $chip_outputs

# core reset
# The chip releases core_rst_n from a register on core_clk in its balanced tree, so the pin has a core
# input's budget. The reset-loss flag's register is reset by the pin and takes data, so its removal is
# timed against the edge at the block's registers: a release just after the edge of a sample is seen
# one edge later.
set_input_delay {*}$core_edge -max 3.5 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
# For the synchronizer's two stages the synchronizer, not their removal time, decides when the release
# is seen, so their hold check stays off.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset.u_sync.*/RESET_B]

# register port
set register_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set register_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 4.5 $register_inputs
set_input_delay {*}$fabric_edge -min 0.0 $register_inputs
set_output_delay {*}$fabric_edge -max 4.5 $register_outputs
set_output_delay {*}$fabric_edge -min 0.0 $register_outputs

# fabric reset
# fab_rst_n is asserted at any time and released through the register file's two-stage synchronizer,
# so it has no budget. The bound keeps the pin to both stages and to the register file's early address
# phase flag within half a core period, less 0.35 ns for their recovery time (4.0 ns at 115 MHz).
set reset_bound [expr {$core_period / 2.0 - 0.35}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports fab_rst_n]
# The release is taken by the synchronizer on fab_clk. The flag keeps or drops a phase at the edge
# that the release meets, and it has a cycle to settle before the register file reads it.
set_false_path -hold -from [get_ports fab_rst_n]

# scan ports
# chain 7 shifts on fab_clk, so its ports take that clock and the other chains and controls take core_clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# clock crossings
# the register file holds each word while its request crosses two synchronizer stages, so the word and the
# request only need to land within one cycle of the faster clock, the core clock, of each other; the
# bound keeps 0.7 ns of that cycle for the first stage's setup and the uncertainty (8.0 ns at 115 MHz)
set crossing_bound [expr {$core_period - 0.7}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks core_clk]
# the core samples these words only after the synchronized request, so their hold time does not count
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# status and acknowledge back to the register file follow the same handshake
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fab_clk]
# held status words are read only after their acknowledge has crossed
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
