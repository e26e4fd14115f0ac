# Atka-ENC scan shift constraints

source /opt/signoff/sdc.tcl

# Clocks, both ports carry the 100 MHz scan clock
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Add the 20 ps that the two clock ports may arrive apart to every path
# between the clocks, in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 30
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 50
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 30

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM's derate to 10%, because its model has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Open every clock gate and turn every SRAM off, as the tester does.
set_case_analysis 1 [get_ports test_mode]

# Port groups
set core_inputs [get_ports {sin_data[*] sin_valid sin_sos sin_sof cout_ready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sin_ready cout_data[*] cout_valid cout_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_aresetn scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]

set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Ports on the core chains
# scan_en is timed as data with the core ports' budget, because the tester
# switches every scan enable between shift and capture within a scan clock.
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max 500 $core_inputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max 500 $core_outputs

# Ports on the AXI chain
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_input_delay {*}$axi_edge -max 500 $axi_inputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
set_output_delay {*}$axi_edge -max 500 $axi_outputs
