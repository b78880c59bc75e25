# CLOCKS
# The tester raises pclk half a period after clk, in shift and in capture, so
# that every path between the two clocks has half a period for setup and for
# hold, whatever the two trees' insertion delays.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 -waveform {5000 10000} [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The resets bypass their synchronisers.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n presetn}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# PORT BUDGETS
# The tester drives every port against the clock of the logic behind it, with
# 4 ns on each side of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

set core_inputs {rst_n test_mode scan_en axi_arready axi_rvalid axi_rlast axi_rdata[*] axi_rid[*] axi_rresp[*] page_req_ready page_rsp_valid page_rsp_data[*] cmd_ready[*] prog_valid[*] prog_data[*]}
set core_outputs {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_aruser[*] axi_rready page_req_valid page_req_data[*] page_rsp_ready cmd_valid[*] cmd_data[*] prog_ready[*]}
set apb_inputs {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay {*}$core_edge -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_outputs]
set_input_delay {*}$apb_edge -max 4000 [get_ports $apb_inputs]
set_input_delay {*}$apb_edge -min 0 [get_ports $apb_inputs]
set_output_delay {*}$apb_edge -max 4000 [get_ports $apb_outputs]
set_output_delay {*}$apb_edge -min 0 [get_ports $apb_outputs]
