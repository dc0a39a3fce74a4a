source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing.tcl]

# antenna repair and detailed route from 5_1_grt (DETAIL_FROM names another checkpoint)
set start [expr {[info exists ::env(DETAIL_FROM)] ? $::env(DETAIL_FROM) : "5_1_grt"}]
read_corners $start
routing_setup
if {![grt::have_routes]} { error "detailed route: no global routes in $start" }
set block [ord::get_db_block]

# clock nets
# The tree builder gives its nets a non-default rule of double spacing, which global routing takes off some 30
# of them under congestion anyway (GRT-0273), so the rule comes off every net before the repair's reroute.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "detailed route: non-default rule taken off $cleared nets"

# antennas
# The SRAM view carries a gate area on each input pin, so nets into the macros are repaired as well. Diodes go
# in with a margin of 30%, and ANTENNA_JUMPERS=1 falls back to jumpers alone (a hop to a higher layer near the
# gate), which served on the congested grt-10 database where the reroute after diode insertion stopped with
# GRT-0183 (heap underflow).
estimate_parasitics -global_routing
if {[info exists ::env(ANTENNA_JUMPERS)] && $::env(ANTENNA_JUMPERS)} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion -jumper_only
} else {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30 -allow_congestion
}

# diodes on what the repair leaves
# Each pin that check_antennas still finds over the technology LEF's ratio on the global routes gets diodes
# beside its cell, enough diffusion for 1.3 times its worst ratio under the LEF's diffusion-dependent limit,
# and the global router connects them in one incremental call without rip-up rounds, which has not met
# GRT-0183. A pin that would need more than four (a ratio above 2,535 on a metal, against 400 with none) gets
# none, since the cells would only crowd the congested field.
check_antennas -report_file $build/reports/5_route_antennas_global.txt
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_area 0.4347
proc diffusion_for {kind ratio} {
  # the inverse of ANTENNADIFFSIDEAREARATIO (metals) and ANTENNADIFFAREARATIO (vias) above 0.0225 um2
  set target [expr {1.3 * $ratio}]
  if {$kind eq "Side area"} {
    return [expr {0.0225 + max(0.0, ($target - 2609.0) / ((11600.0 - 2609.0) / (22.5 - 0.0225)))}]
  }
  return [expr {0.0225 + max(0.0, ($target - 6.81) / ((816.0 - 6.81) / (22.5 - 0.0225)))}]
}
set wanted {}
set file [open $build/reports/5_route_antennas_global.txt]
set pin ""
set partial 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
  if {[regexp {Required ratio:\s+[0-9.]+ \((Side area|Gate area)\) \(VIOLATED\)} $line -> kind]} {
    if {$pin eq ""} { error "detailed route: violation without a pin in 5_route_antennas_global.txt" }
    set count [expr {max(1, int(ceil([diffusion_for $kind $partial] / $diode_area)))}]
    if {![dict exists $wanted $pin] || [dict get $wanted $pin] < $count} { dict set wanted $pin $count }
  } elseif {[string match *VIOLATED* $line]} {
    error "detailed route: unparsed antenna violation: $line"
  }
}
close $file

set incremental {-allow_congestion -congestion_iterations 0}
global_route -start_incremental {*}$incremental
set diodes {}
set skipped 0
dict for {pin count} $wanted {
  if {$count > 4} {
    incr skipped
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "detailed route: no pin $pin for its antenna diodes" }
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set diode [odb::dbInst_create $block $diode_master antenna_diode_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
    lappend diodes $diode
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $diodes $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
global_route -end_incremental {*}$incremental
puts "detailed route: [llength $diodes] antenna diodes on [expr {[dict size $wanted] - $skipped}] pins, $skipped pins beyond four"

# detailed route
# ROUTE_ITERATIONS bounds the router's rounds (64 by default); the first full pass ran 3 (runs/README.rst).
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
# The layers come from set_routing_layers above (met1 to met4).
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.txt
write_checkpoint 5_route

# timing on extracted parasitics
annotate_routed 5_route
stage_report 5_route
