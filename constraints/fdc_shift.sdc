# CLOCKS
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# TEST CONTROL
# The tester holds scan mode on, which holds off the reset pins' asynchronous clear, so each domain's reset
# comes from its two synchroniser flops on the chains
set_case_analysis 1 [get_ports scan_mode]
# Shift holds the enable high, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
# The tester drives and samples the sample ports at the shift clock, with a fifth of the period outside.
set sample_input_max 2000
set sample_output_max 2000

source constraints/fdc_common.sdc
