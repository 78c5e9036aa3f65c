source /opt/signoff/sdc.tcl

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% at every corner.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT ELECTRICAL
# A mid-size buffer (drive 4) on every input, clocks too, and 4 fF on every output, as for a neighbour block in the same chip.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SAMPLE INTERFACE
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max $sample_input_max [get_ports {in_valid in_channel[*] in_sample[*]}]
set_input_delay {*}$clk_ports -min 0 [get_ports {in_valid in_channel[*] in_sample[*]}]
set_output_delay {*}$clk_ports -max $sample_output_max [get_ports {out_valid out_channel[*] out_sample[*]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {out_valid out_channel[*] out_sample[*]}]

# APB INTERFACE
set pclk_ports [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 5000 $apb_inputs
set_input_delay {*}$pclk_ports -min 0 $apb_inputs
set_output_delay {*}$pclk_ports -max 5000 $apb_outputs
set_output_delay {*}$pclk_ports -min 0 $apb_outputs

# SCAN INTERFACE
# Chains 0 to 14 shift on clk and chain 15 on pclk, with a fifth of the period outside.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_ports -max [expr {0.2 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_ports -min 0 $clk_scan_in
set_output_delay {*}$clk_ports -max [expr {0.2 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_ports -min 0 $clk_scan_out
set_input_delay {*}$pclk_ports -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_ports -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and presetn are asynchronous and enter only the reset synchronisers of their own domain.
set_input_delay {*}$clk_ports 0 [get_ports rst_n]
set_input_delay {*}$pclk_ports 0 [get_ports presetn]
# rst_n is asynchronous to clk, so its path to the synchroniser is bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, since the synchroniser resolves its release
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to pclk, so its path to the synchroniser is bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk, since the synchroniser resolves its release
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# APB and core exchange a four-phase request and acknowledge through two-flop synchronisers, with address and data
# held stable while the request is up. Each direction is bounded to one core period, so a held word has settled
# before the synchronised request can sample it, and has no hold check.
# Request, address and write data from pclk into the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation from pclk to clk, which are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and read data from clk into the APB side
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation from clk to pclk, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
