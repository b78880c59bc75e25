# CLOCKS
create_clock -name clk -period 900 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The reset synchronisers are in use.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds the flops in capture. The flow leaves the scan enable free,
# so that the shift paths into the scan inputs get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode, no shift
    set_case_analysis 0 [get_ports scan_en]
}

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# AXI read manager, north
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rlast axi_rdata[*] axi_rid[*] axi_rresp[*]}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_aruser[*] axi_rready}]
set_input_delay {*}$core_edge -max 330 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 330 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# Page request and response, east
set page_inputs [get_ports {page_req_ready page_rsp_valid page_rsp_data[*]}]
set page_outputs [get_ports {page_req_valid page_req_data[*] page_rsp_ready}]
set_input_delay {*}$core_edge -max 495 $page_inputs
set_input_delay {*}$core_edge -min 0 $page_inputs
set_output_delay {*}$core_edge -max 495 $page_outputs
set_output_delay {*}$core_edge -min 0 $page_outputs

# Command and progress ports, south
set south_inputs [get_ports {cmd_ready[*] prog_valid[*] prog_data[*]}]
set south_outputs [get_ports {cmd_valid[*] cmd_data[*] prog_ready[*]}]
set_input_delay {*}$core_edge -max 450 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 450 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# APB, west
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan and test ports, west
# They carry no function in this mode. Chains 0 to 14 and the enable are
# given half a core period, and chain 15 the APB budget of its clock.
set core_test_inputs {test_mode scan_en}
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs "scan_in\[$chain\]"
    lappend core_test_outputs "scan_out\[$chain\]"
}
set core_test_inputs [get_ports $core_test_inputs]
set core_test_outputs [get_ports $core_test_outputs]
set_input_delay {*}$core_edge -max 450 $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs
set_output_delay {*}$core_edge -max 450 $core_test_outputs
set_output_delay {*}$core_edge -min 0 $core_test_outputs
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset is asynchronous and enters two-stage synchronisers. The input
# delay only names the domain, because the bound below replaces the setup
# check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]

# Asynchronous reset inputs reach their synchronisers within one core period.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchroniser resolves a reset edge that arrives at any time, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Every path between clk and pclk ends in a two-stage synchroniser or in data
# that a synchronised handshake holds stable. One core period bounds the skew
# between the bits of a Gray pointer or of a held word.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Same bound from the APB side, for the request toggle, the doorbell pointer and held data.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB hold is not checked, because the receiver samples only after a synchroniser settles.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same for APB to core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
