# From the tree on, setup is repaired at the slow corner and hold at the fast one. The SRAM has a typical
# view only, so the same view serves both corners.
proc read_corners {name} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  define_corners slow fast
  read_liberty -corner slow $::env(LIB_SLOW)
  read_liberty -corner slow $::env(SRAM_LIB)
  read_liberty -corner fast $::env(LIB_FAST)
  read_liberty -corner fast $::env(SRAM_LIB)
  read_db $::build/$name.odb
}

proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # area
  # Utilization counts logic, buffers and taps over the core outside the macros, as the floorplan is sized.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set die [$block getDieArea]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  set file [open $::build/reports/${stage}_summary.txt w]
  puts $file [format "stage        %s" $stage]
  puts $file [format "die          %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $file [format "cells        %d" $cells]
  puts $file [format "cell area    %.0f um2" $cell_area]
  puts $file [format "utilization  %.1f %%" $utilization]
  foreach corner {slow fast} {
    puts $file [format "%-5s setup  wns %.3f ns, tns %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
    puts $file [format "%-5s hold   wns %.3f ns, tns %.3f ns" $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock {clk hclk} {
      puts $file [format "%-5s mean latency  slow %.3f ns, fast %.3f ns" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    }
  }
  puts $file [format "slew violations  %d" [sta::max_slew_violation_count]]
  puts $file [format "cap violations   %d" [sta::max_capacitance_violation_count]]
  close $file

  set report $::build/reports/${stage}_timing.txt
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 > $::build/reports/${stage}_latency_$corner.txt
  }
  report_clock_skew -setup -scenes slow -digits 3 > $report
  report_clock_skew -hold -scenes fast -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 3 >> $report
}

# A constant net that the largest driver of its family still drives too slowly gets a buffer at the centre
# of its loads, since repair passes it over.
proc buffer_constant_nets {buffer} {
  set limit [sta::max_slew_check_limit]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1} || [get_property $pin slew_max] <= $limit} continue
    if {[string match *conb* [get_property [$pin instance] ref_name]]} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name constant_buffer_[incr count]
    set inst [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    puts "constant net [$net getName]: $buffer for [llength $loads] loads"
  }
  return $count
}

# Both routing stages: constraints with the tree built, parasitics, cells that repair may not use, the tie
# cells' padding, and the routing layers (signals on met1 to met4, clocks on met3 and met4).
proc routing_setup {} {
  set ::clock_tree_built 1
  read_constraints
  set_parasitics_model
  set_dont_use [get_lib_cells $::dont_use]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_routing_layers -signal [join $::signal_layers -] -clock met3-met4
}

# Parasitics of the routed wires, written as SPEF and read back for both corners, since the timer otherwise
# keeps the estimates of global routing. The platform's rules are one corner.
proc annotate_routed {name} {
  if {![info exists ::routed_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::routed_corner 1
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef -corner slow $::build/$name.spef
  read_spef -corner fast $::build/$name.spef
}

# Detailed route of a database that is routed already. The router stops on some of its own earlier wires
# (DRT-1010, a non-orthogonal wire at a macro pin or pin access point) and on a pin that it finds no access
# point for after a change nearby (DRT-1231). The nets that it names lose their wires and it runs again, up
# to eight times.
proc detailed_route_again {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set nets {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $output] {
      lappend nets [$block findNet $name]
    }
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set nets [lsort -unique [lsearch -all -inline -not -exact $nets NULL]]
    if {$attempt == 8 || $nets eq ""} { error $message }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "detailed route: [llength $nets] nets lose their wires, and the router runs again"
  }
}
