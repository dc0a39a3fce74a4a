set constraints [file dirname [info script]]

create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

if {![info exists ::scan_free] || !$::scan_free} {
  # Functional mode: scan muxes select functional data and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # The flow holds only test_mode, whose reset bypass is static in every signed-off mode; its recovery paths
  # at the functional period would only draw repair.
  set_case_analysis 0 [get_ports test_mode]
}

set crossing_ns 13.333
source $constraints/common.sdc

# reset ports
# With test_mode low, each reset port reaches the flops of its domain only through its pme_reset_sync, which
# asserts asynchronously and releases on the domain's clock, so the ports carry a bound instead of a budget,
# and no removal check applies from them.
set_max_delay $crossing_ns -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
# port budgets of the revision
# REVISION comes from make or from the sign-off mode's vars. Without it the base budgets apply.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "eco"} {
  source $constraints/interfaces_eco.sdc
} else {
  source $constraints/interfaces.sdc
}

if {[info exists ::scan_free] && $::scan_free} {
  # The flow leaves scan_en free so that repair sees the shift paths as well. It counts from the mean clock
  # arrival, as every port does, so that a built tree does not turn it into hold misses.
  set_input_delay {*}[at_mean_arrival clk] -max 5.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival hclk] -max 5.0 -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay [get_ports scan_en]
  # Each clock times the registers of its own domain. The pairs that would cross domains through scan_en are
  # cut, since it is held constant in every signed-off mode.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# scan ports
# The specification's limits budget the scan ports in the functional mode too, at half the period of their
# clock: chains 0 to 6 on clk, chain 7 on hclk. With scan_en held at zero only scan_out is timed; with the
# controls free (the flow) these budgets also bound the shift paths, at the functional period.
set outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max [expr {0.5 * 13.333}] $clk_scan_in
set_input_delay {*}$outside -min 0.0 $clk_scan_in
set_output_delay {*}$outside -max [expr {0.5 * 13.333}] $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max [expr {0.5 * 20.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.5 * 20.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
