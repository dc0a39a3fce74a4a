source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] repair.tcl]

# repair on the routed database: a few clock leaves, sizing on the worst paths and hold cells, each on
# extracted parasitics, then a reroute of the nets that changed
read_corners 5_route
routing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} { error "route repair: no global routes in 5_route" }

# parasitics
# The detail stage's extraction is read back rather than made again, because extraction reorders every wire
# of the database and drops the router's patches, which this stage would then write out (1,542 met3
# minimum-area faults in sign-off on route-4's repair).
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
stage_report 5_2_before

# cells and net pins before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "route repair: [$net getName] has no driver"
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Every incremental call allows congestion and runs no rip-up rounds, so that the router reroutes the changed
# nets alone and leaves the others' routes as they are.
set incremental {-allow_congestion -congestion_iterations 0}
global_route -start_incremental {*}$incremental

# slow clock leaves
# Clock gate clones share their gate's clock, enable and test enable, and placement left one of slice 5's far
# from its registers, which it drives through a long wire (0.292 ns of slew here, 174.5 ps at tt_025C_1v80 in
# sign-off). Moving the clone there did not help: the pin channel beside its registers has no free site, and
# legalization put it back within 7 um. So the registers of each leaf with more than 0.25 ns of slew here go
# to the clone of the same gate nearest to them, and the clone left without loads is removed.
proc clone_inputs {inst} {
  lmap term {CLK GATE SCE} {[[$inst findITerm $term] getNet] getName}
}
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.25} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slow_leaves [$net getName] $net
}
dict for {name net} $slow_leaves {
  set driver [net_driver $net]
  if {[$driver findITerm GCLK] eq "NULL"} { error "route repair: $name has no clock gate driver" }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set nearest NULL
  set best 1e12
  foreach iterm [[[$driver findITerm CLK] getNet] getITerms] {
    set clone [$iterm getInst]
    if {$clone eq $driver || [$clone getMaster] ne [$driver getMaster]} continue
    if {[clone_inputs $clone] ne [clone_inputs $driver]} continue
    lassign [[$clone findITerm GCLK] getAvgXY] ok clone_x clone_y
    set distance 0
    foreach load $loads {
      lassign [$load getAvgXY] ok load_x load_y
      incr distance [expr {abs($clone_x - $load_x) + abs($clone_y - $load_y)}]
    }
    if {$distance < $best} {
      set best $distance
      set nearest $clone
    }
  }
  if {$nearest eq "NULL"} { error "route repair: no other clone of [$driver getName]" }
  set target [[$nearest findITerm GCLK] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $target
  }
  puts "route repair: [llength $loads] registers of $name moved to [$nearest getName], [format %.0f [expr {$best / double([llength $loads] * $dbu)}]] um from them on average"
  foreach iterm [$driver getITerms] { $iterm disconnect }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# early port registers
# The port leaves of the tree drive a few registers each from a clkbuf_16, and two of those of the acquisition
# column bases come out about 0.5 ns ahead of the mean at the slow corner (route-5: 2.489 ns against 2.987 in
# this session, and 0.017 ns earlier in sign-off). A leaf whose registers lie more than 0.45 ns ahead becomes
# a clkdlybuf4s25_2, which brings them to about 0.2 ns ahead, 0.1 ns later at the fast corner. The weaker
# clkdlybuf4s25_1 gives 0.89 ns of slew on a leaf with a 190 um branch.
set port_regs {}
foreach path [find_timing_paths -from [get_ports {acq_* disp_ready scan_in*}] -path_delay max -corner slow \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { dict set port_regs [get_full_name [$pin instance]] 1 }
}
foreach path [find_timing_paths -to [get_ports {acq_ready disp_valid disp_last disp_data[*] mask_fail irq scan_out*}] \
                -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 100] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { dict set port_regs [get_full_name [$pin instance]] 1 }
}
lassign [::clock_arrival::measure clk] clock_name arrivals means
set mean [dict get $means slow]
set leaves {}
dict for {pin corners} $arrivals {
  set name [get_full_name [$pin instance]]
  if {![dict exists $port_regs $name] || [dict get $corners slow] > $mean - 0.45e-9} continue
  dict lappend leaves [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getName] $pin
}
# A register on a clock gate's own output gets the delay buffer in front of its clock pin instead: the chain
# head of scan_in[0] sat alone on a clone of the mask counters' gate, 0.615 ns ahead in sign-off on route-6.
set delay_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_2]
set gated 0
dict for {name pins} $leaves {
  set inst [$block findInst $name]
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
    $inst swapMaster $delay_buffer
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    insert_buffer -buffer_cell [$delay_buffer getName] -load_pins $pins -buffer_name port_leaf_delay_$gated \
      -net_name port_leaf_delay_net_$gated
    incr gated
  } else {
    error "route repair: early port registers behind $name, a [[$inst getMaster] getName]"
  }
}
puts "route repair: [dict size $port_regs] port registers, [dict size $leaves] leaves delayed ([dict keys $leaves])"

# setup on the worst paths
# The cells of every path with less than 0.45 ns at the slow corner are sized up while the detail stage's
# parasitics are still annotated, and every other cell stays as it is: a repair of the whole design sized 140
# cells on route-3 and its detours lost 3.7 ns (runs/held_route.rst). The margin covers the gap to sign-off,
# which read -0.205 ns on route-6r where this session read +0.033 ns after a margin of 0.2.
puts "route repair: sizing scope [size_worst_paths 0.45] cells"
puts [format "route repair: setup after sizing %.3f ns" [sta::worst_slack -corner slow -max]]

# hold
# The clk inputs are delayed first, as in the ECO, because the delayed leaves move their registers' hold.
# The margin of the rest covers the typical corner, where sign-off found route-5's one miss (a scan link
# into slice 6, -0.003 ns there and -0.099 ns at this session's fast corner).
set delayed [delay_clk_inputs route_hold 0.2]
puts "route repair: $delayed clk inputs delayed for hold"
repair_timing -hold -hold_margin 0.05

# reset ports in shift
# With test_mode high the reset ports drive the asynchronous clears directly, and removal counts from the
# mean clock arrival, so the synchronizer flops beside the port buffers missed it by up to 0.58 ns at the
# slow corner (hresetn, global route of route-6). One delay cell after each port buffer gives 0.49 ns there
# and 0.22 ns at the fast corner, and costs recovery and the functional bound of 13.333 ns nothing that
# they lack.
foreach port {rst_n hresetn} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} { error "route repair: $port has no single port buffer" }
  set buffer [get_cells [[[lindex $loads 0] getInst] getName]]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -buffer_name ${port}_removal -net_name ${port}_removal_net
}
puts [format "route repair: hold %.3f ns, setup %.3f ns" [sta::worst_slack -corner fast -min] \
  [sta::worst_slack -corner slow -max]]

# legalization of the new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of every net whose cells or pins changed
set added 0
set changed 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]]} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route repair: $added cells added, $changed resized or moved, [dict size $dirty] nets to route again"
global_connect
global_route -end_incremental {*}$incremental -congestion_report_file $build/reports/5_2_congestion.rpt

# The nets to route and the database go to the held route (flow/held_route.py) as a checkpoint and as DEF: the
# router then routes them alone, against every other net's wires held as they are. On route-3, a detailed
# route of the whole database stopped on wires that it loaded from it (DRT-1010), in region after region.
set file [open $build/5_2_repair_nets.txt w]
foreach name [lsort [dict keys $dirty]] { puts $file $name }
close $file
write_checkpoint 5_2_repair_grt
write_def $build/5_2_repair_grt.def
