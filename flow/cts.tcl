source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] fanout.tcl]

read_corners 3_place
read_constraints
set_parasitics_model
set_routing_layers -signal [join $signal_layers -] -clock met3-met4
set_dont_use [get_lib_cells $dont_use]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# channels
# The channel mouths give the vertical channels and the row channels of the macro field. The trunk runs along
# the row channel nearest the clock pin, and every vertical channel gets a branch from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mouths [lmap box [channel_mouths] {lmap value $box {expr {round($value * $dbu)}}}]
set channel_x [lsort -integer -unique [lmap box $mouths {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
set gaps [lsort -integer -index 0 -unique [lmap box $mouths {list [lindex $box 1] [lindex $box 3]}]]
set macro_top [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 1}]]
set macro_height [[[ord::get_db] findMaster $sram_master] getHeight]
set row_y [lmap gap $gaps {expr {([lindex $gap 0] + [lindex $gap 1]) / 2}}]
lappend row_y [expr {([lindex $gaps end 1] + $macro_height + [$core yMax]) / 2}]
puts "cts: channels at x [lmap x $channel_x {expr {$x / $dbu}}] um, rows at y [lmap y $row_y {expr {$y / $dbu}}] um"

# wire load of the estimate (pF/um)
set clock_wire_cap 0.000215
set clock_master sky130_fd_sc_hd__clkbuf_16

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  lassign [free_spot $x $y] x y
  # The net takes a name of its own, since an instance and a net of one name don't read back as Verilog.
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# A point inside a macro or its halo moves to the nearest edge of the halo, so that legalisation does not
# carry the cell across the macro.
proc free_spot {x y} {
  set block [ord::get_db_block]
  set halo [expr {round(($::macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3000)}]
  return [list $x $y]
}

# {iterm x y load}: an input pin with its position (dbu) and its capacitance (pF)
proc clock_load {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  set load 0.002
  if {$pin ne ""} {
    set port [$pin liberty_port]
    if {$port ne "NULL"} { set load [expr {[$port capacitance [sta::find_scene slow] max] * 1e12}] }
  }
  return [list $iterm $x $y $load]
}

# Pin capacitance and an estimate of the wire that joins the pins to a driver at their centre (pF).
proc group_load {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count [llength $items]
  set wire [expr {0.7 * sqrt($count * $width * $height) + $width + $height}]
  return [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 3}]] + $wire * $::clock_wire_cap}]
}

# Halves a group at the median of its longer side until each part stays within the load and the count.
proc split_by_load {items budget count} {
  if {[llength $items] <= 1 || ([llength $items] <= $count && [group_load $items] <= $budget)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_load [lrange $sorted 0 [expr {$half - 1}]] $budget $count] \
                 [split_by_load [lrange $sorted $half end] $budget $count]]
}

proc group_centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

proc move_loads {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# One buffer a group at the group's centre, all fed from input. Returns {buffer input item} for each buffer.
proc buffer_groups {prefix master groups input} {
  set made {}
  foreach group $groups {
    set name ${prefix}_[incr ::clock_buffers($prefix)]
    lassign [group_centre $group] x y
    set output [clock_buffer $name $master $x $y $input]
    move_loads $group $output
    set inst [[ord::get_db_block] findInst $name]
    lappend made [clock_load [$inst findITerm A]]
  }
  return $made
}

# port registers
# The registers behind each interface get leaf buffers of their own, so that their clock can be set apart
# from the rest of the domain.
proc port_registers {ports} {
  set names {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    # the database keeps the escapes of bus indices in a name, the timer's names have none
    foreach cell $cells { dict set names [string map {\\ {}} [get_full_name $cell]] 1 }
  }
  return $names
}
set port_flops(clk) [port_registers [concat {acq_* disp_* mask_fail*} \
  {*}[lmap chain {0 1 2 3 4 5 6} {list scan_in\[$chain\] scan_out\[$chain\]}]]]
set port_flops(hclk) [port_registers {ahb_* irq scan_in[7] scan_out[7]}]
set port_drivers {}

# clock gates
# Each gate's registers are split into groups that one sdlclkp_4 drives within the clock slew, and each group
# gets an exact copy of the gate (same GATE, SCE and CLK nets) at its centre.
set gate_budget 0.035
set gate_pins {}
set clones 0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set plain {}
  set ports {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $port_flops(clk) [string map {\\ {}} [[$iterm getInst] getName]]]} {
      lappend ports [clock_load $iterm]
    } else {
      lappend plain [clock_load $iterm]
    }
  }
  set groups [split_by_load $plain $gate_budget 16]
  set first_port [llength $groups]
  if {[llength $ports]} { lappend groups {*}[split_by_load $ports $gate_budget 16] }
  set index 0
  foreach group $groups {
    set copy $gate
    if {$index > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      foreach term {GATE SCE CLK} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
      set net [odb::dbNet_create $block [$gated getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_loads $group $net
      incr clones
    }
    lassign [free_spot {*}[group_centre $group]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gate_pins [clock_load [$copy findITerm CLK]]
    if {$index >= $first_port} { lappend port_drivers [list clk $copy] }
    incr index
  }
}
puts "cts: $clones gate clones, [llength $gate_pins] gates in all"

# gate enables
# The enable and the test enable of each gate now reach all of its copies, so they get buffers by location.
set enables 0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]] || [string match *_clone_* [$gate getName]]} continue
  foreach term {GATE SCE} {
    set net [[$gate findITerm $term] getNet]
    if {[llength [$net getITerms]] > $high_fanout_limit} {
      incr enables [buffer_by_location $net $high_fanout_limit $high_fanout_buffer]
    }
  }
}
puts "cts: $enables buffers on gate enables"

# clk leaves
set leaf_budget 0.10
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set plain {}
set ports {}
foreach iterm [$clock_net getITerms] {
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
  if {[dict exists $port_flops(clk) [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend ports [clock_load $iterm]
  } else {
    lappend plain [clock_load $iterm]
  }
}
set port_leaves [buffer_groups clk_port_leaf $clock_master [split_by_load $ports $leaf_budget 32] $clock_net]
lappend port_drivers {*}[lmap item $port_leaves {list clk [[lindex $item 0] getInst]}]
set leaves [concat $gate_pins $port_leaves \
  [buffer_groups clk_leaf $clock_master [split_by_load $plain $leaf_budget 32] $clock_net]]
puts "cts: [llength $leaves] leaves on clk"

# clk taps
set tap_budget 0.12
set taps [buffer_groups clk_tap $clock_master [split_by_load $leaves $tap_budget 16] $clock_net]
puts "cts: [llength $taps] taps on clk"

# clk junctions
# Each tap hangs on the nearest crossing of a vertical channel and a row channel, so that no net of the
# trunk crosses a macro.
set junction_budget 0.25
set crossings {}
foreach tap $taps {
  lassign $tap iterm x y
  set best ""
  foreach channel $channel_x {
    foreach row $row_y {
      set distance [expr {abs($x - $channel) + abs($y - $row)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set key [list $channel $row]
      }
    }
  }
  dict lappend crossings $key $tap
}
set junctions {}
dict for {key group} $crossings {
  foreach part [split_by_load $group $junction_budget 8] {
    lappend junctions {*}[buffer_groups clk_junction $clock_master [list $part] $clock_net]
  }
}
puts "cts: [llength $junctions] junction buffers"

# clk trunk
# A root beside the pin for each vertical channel drives that channel's branches along the row channel
# nearest the pin, one for the crossings above the trunk and one for those below it.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_y [lindex [lsort -integer -command {apply {{a b} {upvar port_y port_y; expr {abs($a - $port_y) - abs($b - $port_y)}}}} $row_y] 0]
set root_x [expr {[$core xMin] + 2 * $dbu}]
set branches {}
foreach junction $junctions {
  lassign $junction iterm x y
  set best ""
  foreach channel $channel_x {
    if {$best eq "" || abs($x - $channel) < $best} {
      set best [expr {abs($x - $channel)}]
      set column $channel
    }
  }
  dict lappend branches [list $column [expr {$y > $trunk_y ? "north" : "south"}]] $junction
}
set roots {}
dict for {key group} $branches {
  lassign $key column side
  set name clk_branch_[lsearch $channel_x $column]_$side
  set y [expr {$trunk_y + ($side eq "north" ? 4 : -4) * $dbu}]
  set net [clock_buffer $name $clock_master $column $y $clock_net]
  move_loads $group $net
  dict lappend roots $column [clock_load [[$block findInst $name] findITerm A]]
}
foreach column [dict keys $roots] {
  set name clk_root_[lsearch $channel_x $column]
  set net [clock_buffer $name $clock_master $root_x $port_y $clock_net]
  move_loads [dict get $roots $column] $net
}
puts "cts: clk trunk at y [expr {$trunk_y / double($dbu)}] um, [dict size $branches] branches, [dict size $roots] roots"

# hclk
set hclk_port [$block findBTerm hclk]
set hclk_net [$hclk_port getNet]
set plain {}
set ports {}
foreach iterm [$hclk_net getITerms] {
  if {[dict exists $port_flops(hclk) [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend ports [clock_load $iterm]
  } else {
    lappend plain [clock_load $iterm]
  }
}
set port_leaves [buffer_groups hclk_port_leaf $clock_master [split_by_load $ports $leaf_budget 32] $hclk_net]
lappend port_drivers {*}[lmap item $port_leaves {list hclk [[lindex $item 0] getInst]}]
set leaves [concat $port_leaves [buffer_groups hclk_leaf $clock_master [split_by_load $plain $leaf_budget 32] $hclk_net]]
set taps [buffer_groups hclk_tap $clock_master [split_by_load $leaves $tap_budget 16] $hclk_net]
set roots [buffer_groups hclk_root $clock_master [split_by_load $taps $junction_budget 8] $hclk_net]
set pin_box [[lindex [$hclk_port getBPins] 0] getBBox]
set entry [clock_buffer hclk_entry $clock_master $root_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $hclk_net]
move_loads $roots $entry
puts "cts: hclk [llength $leaves] leaves, [llength $taps] taps, [llength $roots] roots"

# Port budgets count from the mean clock arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# port branches
# A driver of port registers whose registers are clocked well ahead of the mean gets clkbuf_4 stages
# ahead of its input, about 0.33 ns each at the slow corner.
set stage_delay 0.33
set trims 0
sta::worst_slack -max
foreach clock {clk hclk} { set mean($clock) [mean_clock_arrival $clock slow] }
foreach driver $port_drivers {
  lassign $driver clock inst
  set output [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
  set times {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]
  }
  if {![llength $times]} continue
  set early [expr {$mean($clock) - 1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  set stages [expr {int(round($early / $stage_delay))}]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set iterm [$inst findITerm $input]
    set net [clock_buffer clock_port_delay_[incr trims] sky130_fd_sc_hd__clkbuf_4 $x $y [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "cts: $trims delay stages on port branches"

detailed_placement -max_displacement $legalize_displacement
global_connect
estimate_parasitics -placement
stage_report 4_1_tree
write_checkpoint 4_1_tree

# repair
estimate_parasitics -placement
repair_design
size_constant_drivers -placement
buffer_constant_nets sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
repair_design
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
stage_report 4_cts
write_checkpoint 4_cts
