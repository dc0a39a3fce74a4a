# neighbor drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM has a typical view only, so its delays carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# uncertainty
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# slew
# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner.
# Those pins are held to this limit instead, which binds every net.
set_max_transition 0.75 [current_design]

# clock domain crossings
# Every crossing between clk and hclk is a four-phase handshake with a two-flop synchronizer and stable holding
# registers, so its data is bounded to one core period rather than timed as a synchronous path.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The same handshake makes a hold check between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# reset inputs
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock hclk [get_ports hresetn]
# The exceptions on the reset ports belong to the functional mode alone (func.sdc): in shift the
# synchronizers are bypassed and the ports are timed to their budgets.
