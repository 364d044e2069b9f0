# Kemnay-TSU scan shift mode

# Clocks (ps)
# The tester runs both clocks at 200 MHz with rising edges aligned.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_axi -period 5000 [get_ports clk_axi]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Bypass the reset synchronizers, so the tester drives both resets straight from the pins.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that its paths to the SE pin of every scan flop and clock gate are timed at the shift
# clock. The tester changes it between shift and capture.

# Drivers and loads (fF)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Every port at 30% of the period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# Core ports
# scan_en counts from clk_core but also reaches the clk_axi flops and gates, timed across the aligned clocks.
set core_inputs [get_ports {req_valid req_data[*] fill_req_ready fill_valid fill_data[*] res_ready
    scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {req_ready fill_req_valid fill_req_line[*] fill_ready res_valid res_rgb[*]
    res_tag[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 1500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite ports and chain 15, which holds the clk_axi flops
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready scan_in[15]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*] scan_out[15]}]
set_input_delay {*}$axi_outside -max 1500 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1500 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# In this mode rst_core_n drives the core reset through the bypass and still clears the synchronizer, with no
# clock of its own. Bound it by the 70% of the period that the 30% input budget leaves and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 3500
set_false_path -hold -from [get_ports rst_core_n]
# rst_axi_n likewise drives the AXI reset through the bypass, with no clock of its own.
set_max_delay -ignore_clock_latency -from [get_ports rst_axi_n] 3500
set_false_path -hold -from [get_ports rst_axi_n]
