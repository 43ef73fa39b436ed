# Top level, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan off in functional mode: the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/tinsnips_rob.common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Completion
set completion [get_ports comp_*]
set_input_delay {*}$core -max 445 $completion
set_input_delay {*}$core -min 0 $completion

# Allocation
set allocation_in [get_ports {alloc_valid alloc_tenant* alloc_len*}]
set_input_delay {*}$core -max 555 $allocation_in
set_input_delay {*}$core -min 0 $allocation_in
set allocation_out [get_ports {alloc_ready alloc_rsp_* alloc_room*}]
set_output_delay {*}$core -max 500 $allocation_out
set_output_delay {*}$core -min 0 $allocation_out

# Drain
set_input_delay {*}$core -max 500 [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]
set drain_out [get_ports {drain_valid drain_data* drain_tenant* drain_last drain_poison}]
set_output_delay {*}$core -max 500 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan and other ports, 40% of their clock's period. Chain 11 runs on pclk.
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# Asynchronous resets
# rst_n is asserted asynchronously: it reaches the asynchronous pins of the core
# reset synchronizer and the APB side's running synchronizer, and has no clock.
# Its delay is bounded to one core period and it has no hold check. The zero
# input delays only give the timer an arrival, which the bounds then judge.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# No hold check on the asynchronous core reset (see the bound above)
set_false_path -hold -from [get_ports rst_n]
# presetn reaches only the APB reset synchronizer. Bounded to 40% of pclk.
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]
# No hold check on the asynchronous APB reset (see the bound above)
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# The APB side reaches the core registers through a four-phase handshake whose
# request and acknowledge pass two-flop synchronizers, and the data that goes
# with them is held until the other side has seen the request. Each path from
# pclk to clk is bounded to one core period, so the held data has settled
# before the synchronized request can use it.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and read data go back to pclk the same way, under the same bound
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk to pclk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
