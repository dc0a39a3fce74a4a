set design $::env(DESIGN)
set build $::env(BUILD)
set revision $::env(REVISION)
set_thread_count $::env(THREADS)

# libraries
set sram_master $::env(SRAM)
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB)
}

proc read_checkpoint {name} {
  read_libraries
  read_db $::build/$name.odb
}

proc write_checkpoint {name} {
  write_db $::build/$name.odb
}

# Timing in the flow uses the functional SDC with scan_en and test_mode free, so that shift paths are
# repaired as well.
proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(SDC_FUNC)
}

proc set_parasitics_model {} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# floorplan
set site unithd
set row_height 2.72
set site_width 0.46
set target_utilization 0.45
# The die's width over its height lies within the accepted 1.62 to 1.78 at 1.63. Below the plan's 1.7 it moves
# about 30 um from the vertical channels, which have tracks to spare, to the rows, where the horizontal wiring
# runs (runs/route_channels.rst).
set aspect_ratio 1.635
# Cell area grows from the scan netlist to the routed design by taps, repair buffers, the clock tree, the SRAM
# clock chains and hold buffers: 31% up to the tree for the area-mapped netlist (grt-9 in runs/route_channels.rst),
# and about one point more in routing. The outline is sized for the routed figure.
set routed_growth 0.32
set die_margin {5.52 5.44}

# macro field
# Each macro has a slot {column row} counted from the south-west corner, and its own orientation. In R0 the
# write port (din0, wmask0, addr0, clk0, csb0, web0) sits at the south-west corner and the read bus dout1 on
# the north edge, x 144 to 531 um; MX moves the write corner north-west and dout1 south, MY the write corner
# south-east (dout1 x 152 to 539), R180 the write corner north-east. Every bank's write corner faces one of
# the two inner vertical channels, which hold the lanes: banks 4, 5 and 7 on the west, banks 0 to 3 and 6
# on the east, so that the gather chain ends at the top of the east channel next to the readout. Bank 6
# faces east because global placement put its lanes there in route-2, where its write bus crossed the
# middle column in the channel below it. The mask RAM takes the north-west corner, apart
# from the register bank and the readout in the middle and the east of the north strip.
set macro_slots {
  mask  {0 2 MY}  bank7 {0 1 R180}  bank4 {0 0 MY}
  bank6 {1 2 MY}  bank3 {1 1 R180}  bank5 {1 0 R0}
  bank0 {2 2 R0}  bank1 {2 1 MX}  bank2 {2 0 R0}
}
# Vertical channels west to east, and row channels south to north (south channel, the two pin channels and
# the north strip), as shares of the spare width and height. The outer channels carry only the port-1
# address pins of the outer columns.
set column_channels {20 164 164 20}
set row_channels {20 55 30 125}
set macro_halo 5.0
set macro_grid_y 6.9
set macro_offset_y 5.16
# Cells in the row channels between and below the macros sit only in a band along each read bus (the read
# capture registers, within 100 um of dout1); the rest of those channels is left to routing.
set capture_depth 16.0
set capture_margin 40.0
set dout1_span {R0 {144 531} MX {144 531} MY {152 539} R180 {152 539}}

# corners where the pin channels and the south channel meet the vertical channels
proc channel_mouths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set edges_x [concat [$core xMin] [lsort -unique -integer $xs] [$core xMax]]
  set edges_y [concat [$core yMin] [lsort -unique -integer $ys] [$core yMax]]
  set boxes {}
  foreach {x0 x1} $edges_x {
    foreach {y0 y1} [lrange $edges_y 0 end-2] {
      if {$x1 - $x0 < $dbu || $y1 - $y0 < $dbu} continue
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
    }
  }
  return $boxes
}

# pins
set pin_layers {north met2 west met3}
set pin_size {north {0.28 2.0} west {2.0 0.3}}

# power
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# placement
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set port_buffer sky130_fd_sc_hd__buf_4
# A little above the utilization of the rows that remain once the row channels are cut (about half), so that
# global placement spreads the cells over the vertical channels and the north strip.
set place_density 0.58
# Legalization may move a cell up to 1,500 sites and 300 rows, since a buffer that repair puts over a macro
# or into a full read band can have its nearest free site more than the default 100 rows off (DPL-0036 in
# the route repair of route-2).
set legalize_displacement {1500 300}
set high_fanout_limit 32
set high_fanout_buffer sky130_fd_sc_hd__buf_8
set signal_layers {met1 met4}

# Repair passes over a net that the netlist holds at a constant, although its slew is still checked. Such a
# driver (grant_sub, constant at 32 lanes but kept across the module boundaries) is sized up in its family.
proc size_constant_drivers {args} {
  set limit [sta::max_slew_check_limit]
  set resized 0
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1} || [get_property $pin slew_max] <= $limit} continue
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match *conb* $cell] || ![regexp {^(.*)_(\d+)$} $cell -> family size]} continue
    set sizes {}
    foreach candidate [get_lib_cells */${family}_*] {
      if {[regexp {_(\d+)$} [get_name $candidate] -> other] && $other > $size} { lappend sizes $other }
    }
    foreach other [lsort -integer -unique $sizes] {
      replace_cell [get_full_name $inst] ${family}_$other
      estimate_parasitics {*}$args
      if {[get_property $pin slew_max] <= $limit} break
    }
    puts [format "constant driver %s: %s, slew %.2f ns" [get_full_name $pin] [get_property $inst ref_name] [get_property $pin slew_max]]
    incr resized
  }
  return $resized
}

# scan: chains 0 to 6 on clk, chain 7 on hclk, stitched in bands of 50 um
set scan_chains {clk 7 hclk 1}
set scan_band 50.0
