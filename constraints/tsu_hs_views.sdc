# Kemnay-TSU functional mode, for the timing views, speed grade tsu_l4p_lp_hs at 1.30 GHz

# Clocks (ps)
# clk_core runs at 1.30 GHz. clk_axi is clk_core divided by two outside the block, with rising edges aligned, so
# every transfer between the two domains is an ordinary timed path.
create_clock -name clk_core -period 769.2 [get_ports clk_core]
create_clock -name clk_axi -period 1538.4 [get_ports clk_axi]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold the test inputs low, which selects the reset synchronizers and the functional data of every scan flop.
set_case_analysis 0 [get_ports scan_mode]
# Closed clock gates and functional flop data in this mode.
set_case_analysis 0 [get_ports scan_en]

# Loads (fF)
# The inputs get no driving cell, because the timing model would count its delay on the clock ports into every
# arc, and the top drives the block's pins with cells of its own.
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# Request link
set_input_delay {*}$core_outside -max 340 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 420 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Fill link
set_input_delay {*}$core_outside -max 380 [get_ports {fill_req_ready fill_valid fill_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_req_ready fill_valid fill_data[*]}]
set_output_delay {*}$core_outside -max 420 [get_ports {fill_req_valid fill_req_line[*] fill_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {fill_req_valid fill_req_line[*] fill_ready}]

# Results
set_input_delay {*}$core_outside -max 420 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 340 [get_ports {res_valid res_rgb[*] res_tag[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_rgb[*] res_tag[*]}]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 840 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 840 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Test ports
# Chain 15 holds the clk_axi flops and chains 0 to 14 the clk_core flops, so each scan port is timed to the
# clock of its chain, at 30% of that period.
set core_test_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay {*}$core_outside -max 230.76 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 230.76 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$axi_outside -max 461.52 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 461.52 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_core_n is asserted asynchronously and released through the two-flop synchronizer, so it has no clock.
# Bound its wire to the synchronizer's clear pins by one core period and leave hold to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 769.2
set_false_path -hold -from [get_ports rst_core_n]
# rst_axi_n has no clock either. Bound its wire to the AXI synchronizer by one AXI period and leave hold to
# the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_axi_n] 1538.4
set_false_path -hold -from [get_ports rst_axi_n]
