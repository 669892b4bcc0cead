# npa constraints of the speed grades shared by both modes; the mode file sets the clocks, scan_budget, reset_budget and core_period

# Clock margins
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so its own delays take 10% both ways
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {tap_valid tap_data[*]}]
set_load 20 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Detector samples, west edge
set detector_inputs [get_ports {det_valid det_noise[*] det_nrz[*] det_set[*]}]
set_input_delay {*}$core -max 560 $detector_inputs
set_input_delay {*}$core -min 0 $detector_inputs

# Tap updates, east edge
set tap_outputs [get_ports {tap_valid tap_data[*]}]
set_output_delay {*}$core -max 625 $tap_outputs
set_output_delay {*}$core -min 0 $tap_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, south edge: chains 0 to 6 shift on clk, chain 7 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and presetn are asynchronous inputs sampled by two-flop reset synchronizers in each domain, so only their wire delay is bounded
set_max_delay $reset_budget -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers sample both edges, so no hold time applies at the raw reset pins
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Configuration, command and readback words are held while a synchronized four-phase handshake passes, so their skew is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held words and the two-flop synchronizers make hold at the capture side meaningless across the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, status and readback words into the APB side are held the same way, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold does not apply across the asynchronous clocks for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
