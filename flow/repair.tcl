# the clk inputs whose budgets the ECO sets, held to their hold slack at the fast corner
set clk_hold_ports {acq_valid acq_last acq_data[*] disp_ready}

# Sign-off times an input's hold from the port registers' reference pin on its early clock path and the
# capture register's clock on its late one, which the flow's two corners do not reproduce: on eco-6,
# acq_data[42] had +0.126 ns here and -0.006 ns in sign-off at ff_n40C_1v95. Every such input with less
# than the margin here gets a delay cell after its port buffer. repair_timing -hold cannot be held to these
# paths: it takes every endpoint below the margin (846 of them at 0.2 ns) and stops on a dont_touch net
# (RSZ-3009).
proc delay_clk_inputs {prefix margin} {
  set block [ord::get_db_block]
  set delayed 0
  foreach port [get_ports $::clk_hold_ports] {
    set path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
    if {$path eq "" || [get_property $path slack] >= $margin} continue
    set loads [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
    if {[llength $loads] != 1} { error "[get_full_name $port] has no single port buffer" }
    set buffer [get_cells [[[lindex $loads 0] getInst] getName]]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set pins [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pins \
      -buffer_name ${prefix}_$delayed -net_name ${prefix}_net_$delayed
    incr delayed
  }
  return $delayed
}

# The cells of every path with less than the margin at the slow corner may be sized up, by sizing alone, and
# every other cell is dont_touch meanwhile. Sizing adds no net to route through the congested field.
proc size_worst_paths {margin} {
  set block [ord::get_db_block]
  set scope {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL"} { dict set scope [[$iterm getInst] getName] 1 }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[dict exists $scope [$inst getName]] && ![$master isBlock] && ![$master isSequential]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap
  foreach inst $held { $inst setDoNotTouch 0 }
  return [dict size $scope]
}
