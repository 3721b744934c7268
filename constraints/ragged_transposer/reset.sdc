# rst_n is asynchronous to clk and reaches only the first stage of the reset
# synchronizer. Its arrival counts from the clock only so that the path is
# timed at all.
set_input_delay {*}$outside 0 [get_ports rst_n]

# The port gets a bound of one clock period instead of a budget, so that the
# synchronizer sees every edge of rst_n within a cycle of the port.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]

# No hold check, because the synchronizer may take either sample of an edge
# that lands next to the clock.
set_false_path -hold -from [get_ports rst_n]
