source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

# base database
# BUILD is the base's folder. Once the base is read, checkpoints and reports go to the ECO's own.
read_corners 6_final
set base $build
set build $::env(ECO_BUILD)
file mkdir $build/reports
routing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# base timing on the base's extracted parasitics
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
report_port_slacks base

remove_fillers
set base_state [instance_state $block]


# pins that the ECO's pin file places elsewhere
proc track_position {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * $::dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  return $best
}

set die [$block getDieArea]
set moved_pins {}
set cursor {north {} west {}}
set file [open $::env(PIN_FILE)]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set words [lassign $line edge start pitch]
  set position [expr {[string index $start 0] eq "+" ? [dict get $cursor $edge] + [string range $start 1 end] : $start}]
  set names {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    } else {
      lappend names $word
    }
  }
  set layer [dict get $pin_layers $edge]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge eq "north"} {
      set x [track_position $layer x $position]
      set y [$die yMax]
      set same [expr {[$box yMax] == [$die yMax] && ([$box xMin] + [$box xMax]) / 2 == $x}]
    } else {
      set x [$die xMin]
      set y [track_position $layer y $position]
      set same [expr {[$box xMin] == [$die xMin] && ([$box yMin] + [$box yMax]) / 2 == $y}]
    }
    if {!$same} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -pin_size [dict get $pin_size $edge] -force_to_die_boundary
      lappend moved_pins $bterm
    }
    dict set cursor $edge $position
    set position [expr {$position + $pitch}]
  }
}
close $file
puts "eco: [llength $moved_pins] pins moved"

# Every incremental call allows congestion and runs no rip-up rounds. Otherwise the router also rips up the
# nets that cross an overflowing edge of the base's route, which took the wires off 4,484 untouched nets of the
# congested first pass, and sends the moved nets round the congestion (one display net spanned the whole die
# and reached 1.5 pF).
if {![grt::have_routes]} { error "eco: no global routes in the base database" }
set incremental {-allow_congestion -congestion_iterations 0}
global_route -start_incremental {*}$incremental

# internal setup on the base's extraction
# The base's worst paths (slice 1's sweep factor into lane 2) fail on its routed wires, so their cells are
# sized up here, while the base's parasitics are still annotated.
puts "eco: internal sizing scope [size_worst_paths 0.2] cells"
set worst 1e9
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
puts [format "eco: sized    internal      slack %7.3f ns" $worst]

# port buffers
# The buffer that the flow put at each port goes to the top row beside its moved pin, so that the long wire
# is driven from inside.
set top_row [lindex [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]] 0 0]
set top_y [[$top_row getBBox] yMin]
set moved_buffers 0
foreach bterm $moved_pins {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match *buf* [[$inst getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] $top_y
  $inst setPlacementStatus PLACED
  incr moved_buffers
}
puts "eco: $moved_buffers port buffers moved to their pins"

# base hold delays at the clk inputs
# The base's route repair delays every load of a clk input whose hold is short there, which the ECO's budgets
# cannot carry: route-7's delay after the acq_valid port buffer took that input to -0.29 ns in eco-12's first
# sign-off. The delays come out here, and the hold step below puts one back only where setup has room.
set base_delays {}
foreach inst [$block getInsts] {
  if {![string match *route_hold_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  lappend base_delays [$inst getName]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "eco: [llength $base_delays] base hold delays removed ($base_delays)"

# The moved nets are routed before the repair, which would otherwise see them on the base's routes. Repair
# estimates parasitics from placement, because some global routes of the routed base miss a pin of a cell
# that moved after global routing, and the estimate from global routes stops there (RSZ-0074 on route-2).
global_route -end_incremental {*}$incremental
global_route -start_incremental {*}$incremental
estimate_parasitics -placement

# repair scope: cells and nets on the timing paths of the moved ports
set inputs {}
set outputs {}
foreach bterm $moved_pins {
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getName] } else { lappend outputs [$bterm getName] }
}
set scope {inst {} net {} load {}}
foreach {direction ports} [list -from $inputs -to $outputs] {
  if {$ports eq ""} continue
  foreach path [find_timing_paths $direction [get_ports $ports] -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        set net [[$block findBTerm [get_full_name $pin]] getNet]
      } else {
        set net [$iterm getNet]
        dict set scope inst [[$iterm getInst] getName] 1
      }
      dict set scope net [$net getName] 1
    }
  }
}

# Every cell and net outside the scope is dont_touch during repair, and so are the registers, macros and
# clock nets inside it. The other loads of a net in the scope stay free, since repair cannot buffer a net
# ahead of a dont_touch load (RSZ-3006 at an antenna diode on route-2).
foreach name [dict keys [dict get $scope net]] {
  foreach iterm [[$block findNet $name] getITerms] { dict set scope load [[$iterm getInst] getName] 1 }
}
set held_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} continue
  set free [expr {[dict exists $scope inst [$inst getName]] || [dict exists $scope load [$inst getName]]}]
  if {$free && ![$master isBlock] && ![$master isSequential]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  if {[dict exists $scope net [$net getName]] && [$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco: repair scope [dict size [dict get $scope inst]] cells and [dict size [dict get $scope net]] nets"

# Pin swaps and cloning connect cells to their side inputs' nets, which are dont_touch, and stop repair_timing
# with ODB-0373. The margin: the held route of route-5 took 0.44 ns from disp_ready between global route and
# the routed database with 0.5 ns of margin (-0.039 ns routed), so repair aims 0.8 ns above the budgets on
# placement parasitics (runs/eco5.rst).
repair_design
repair_timing -setup -setup_margin 0.8 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# hold at the clk inputs
# A delay cell goes in front of those loads of a clk input's port buffer that lie on a hold path below 0.2 ns
# at the fast corner, and only where the setup path through the load has room for it. Delaying every load of
# the port, as the base's route repair does, took acq_valid from +0.645 to -0.702 ns against its budget on
# eco-10's first pass, since the setup repair had sized its port buffer up. The loads are judged one by one,
# because expanding the points of the port's hold paths stopped OpenSTA with signal 11 on eco-12's first pass.
set delayed 0
foreach port [get_ports $::clk_hold_ports] {
  if {[find_timing_paths -from $port -path_delay min -corner fast -slack_max 0.2 -group_path_count 1] eq ""} continue
  set loads [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
  if {[llength $loads] != 1} { error "eco: [get_full_name $port] has no single port buffer" }
  set buffer [get_cells [[[lindex $loads 0] getInst] getName]]
  set buffer_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set short {}
  set tight 0
  foreach pin [get_pins -of_objects $buffer_net -filter "direction == input"] {
    set hold [find_timing_paths -from $port -through $pin -path_delay min -corner fast -group_path_count 1]
    if {$hold eq "" || [get_property $hold slack] >= 0.2} continue
    set setup [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    if {$setup ne "" && [get_property $setup slack] < 1.6} {
      incr tight
    } else {
      dict set short [get_full_name $pin] $pin
    }
  }
  if {$tight} { puts "eco: [get_full_name $port] keeps $tight loads on hold paths below 0.2 ns, without setup room" }
  if {[dict size $short] == 0} continue
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [dict values $short] \
    -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
  incr delayed
}
puts "eco: $delayed clk inputs delayed for hold"

# changed cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_state $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $base_state $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

# legalization of the new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $added || $inst in $resized} continue
  if {[lrange [dict get $base_state [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_state $name] || $inst in $resized} continue
  if {[lrange [dict get $base_state $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $inst }
}
puts "eco: cells added [llength $added], resized [llength $resized], moved [llength $moved]"
set file [open $build/reports/eco_cells.txt w]
foreach {change insts} [list added $added resized $resized moved $moved] {
  foreach inst $insts {
    puts $file [format "%-8s %-50s %s" $change [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file

# wires of every net whose pins changed or moved
set reroute {}
foreach bterm $moved_pins { dict set reroute [$bterm getNet] 1 }
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute $net 1 }
  }
}
foreach net [dict keys $reroute] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $reroute] nets rerouted"

global_route -end_incremental {*}$incremental
estimate_parasitics -global_routing
report_port_slacks global

# The ECO's session ends here. The changed nets go to a list and the database to the checkpoint 5_1_eco, as
# DEF too for the held route. The detailed route runs in a session of its own (flow/eco_route.tcl, or
# flow/held_route.py with ECO_ROUTE=held), since a router stopped by DRT-1231 keeps its first run's state
# when it is called again in the same session: eco-4's third call began at 49,045 violations
# (runs/route5.rst).
set file [open $build/5_1_eco_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $reroute]] {
  puts $file [$net getName]
}
close $file
write_checkpoint 5_1_eco
write_def $build/5_1_eco.def
