# Top level, scan shift mode (ps, fF)

# Core clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, which shifts chain 11
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan mode: the reset pins drive the resets directly, past their synchronizers
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/tinsnips_rob.common.sdc

# Port budgets, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set core_in [get_ports {alloc_valid alloc_tenant* alloc_len* comp_* drain_ready scan_en scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {alloc_ready alloc_rsp_* alloc_room* drain_valid drain_data* drain_tenant*
  drain_last drain_poison scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[11]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[11]}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Asynchronous resets
# In scan mode rst_n drives every core register's reset directly, with no
# clock of its own. It is bounded to 40% of the shift period, with no hold
# check. The zero input delays only give the timer an arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_n]
# No hold check on the asynchronous core reset (see the bound above)
set_false_path -hold -from [get_ports rst_n]
# presetn drives the APB registers' reset directly in scan mode, bounded the same way
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]
# No hold check on the asynchronous APB reset (see the bound above)
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# The functional paths between the clocks stay asynchronous while shifting. Each
# is bounded to 40% of the shift period, as the handshake needs no more.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Paths from clk back to pclk, under the same bound
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk to pclk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
