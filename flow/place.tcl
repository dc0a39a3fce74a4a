source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fanout.tcl]

# PLACE_PHASE=global stops after global placement, detail starts from there
set phase [expr {[info exists ::env(PLACE_PHASE)] ? $::env(PLACE_PHASE) : "all"}]
read_checkpoint [expr {$phase eq "detail" ? "3_1_gpl" : "2_floorplan"}]
read_constraints
set_parasitics_model
set_routing_layers -signal [join $signal_layers -] -clock met3-met4
set_dont_use [get_lib_cells $dont_use]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$phase ne "detail"} {
  # high-fanout nets
  # A quick placement gives the loads of scan enable and the resets a location, and each such net gets a
  # buffer tree by location before the timing-driven placement, which would otherwise spend most of its time
  # buffering them.
  global_placement -density $place_density -overflow 0.3
  foreach net [high_fanout_nets $high_fanout_limit] {
    set count [buffer_by_location $net $high_fanout_limit $high_fanout_buffer]
    puts "fanout: [$net getName] gets $count buffers"
  }

  # read bands
  # The rows left in the row channels are the read bands, kept for the capture registers that are moved there
  # below. Soft blockages keep the placer's other cells out of them, since it spread the lanes of the middle
  # row along them (slice 7's sweep path 4.98 ns short after the tree), and legalization ignores them.
  set block [ord::get_db_block]
  set strip_y 0
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set strip_y [expr {max($strip_y, [$box yMax])}]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set bands {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] > $strip_y} continue
    foreach column $columns {
      if {[$bounds xMin] >= [lindex $column 0] && [$bounds xMax] <= [lindex $column 1]} {
        set band [odb::dbBlockage_create $block [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        $band setSoft
        lappend bands $band
        break
      }
    }
  }
  puts "place: [llength $bands] read band rows held for the capture registers"

  # global placement
  # With the default density penalty step (max_phi_coef 1.05) this placement diverged at an overflow of 0.22
  # on the outline sized for 45% routed. A smaller step grows the penalty more slowly, and takes more iterations.
  global_placement -timing_driven -density $place_density -max_phi_coef 1.03
  foreach band $bands { odb::dbBlockage_destroy $band }
  global_connect
  write_checkpoint 3_1_gpl
  if {$phase eq "global"} { exit }
}

# read capture registers
# Each load of a dout1 bit goes to the read band straight beside its pin, since the macro drives 27.56 fF at
# most and global placement pulls the registers towards their lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] in {R0 MY}}]
  set band_y [expr {$north ? [$box yMax] + round(($macro_halo + 1.0) * $dbu) : [$box yMin] - round(($macro_halo + 4.0) * $dbu)}]
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      [$load getInst] setLocation $pin_x $band_y
      incr captured
    }
  }
}
puts "place: $captured read capture loads beside their dout1 pins"

# scan chains
# They are stitched once the capture registers sit in their read bands, so that the order sees where each
# flop ends.
stitch_scan_chains $scan_chains $scan_band

# repair
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
size_constant_drivers -placement
global_connect
write_checkpoint 3_2_repair

# detailed placement
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
write_checkpoint 3_place
