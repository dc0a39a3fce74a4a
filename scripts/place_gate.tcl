# openroad -exit scripts/place_gate.tcl, with the flow's environment; ODB names the database
source [file join [file dirname [info script]] .. flow config.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/3_1_gpl.odb"}]
read_libraries
read_db $odb
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# constraints: the mode's SDC matches every name and leaves no endpoint unconstrained
set mode $::env(GATE_MODE)
set ::scan_free [expr {$mode eq "flow"}]
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set reading [sta::redirect_string_end]
if {$status} { fail "$mode: $message" }
foreach line [split $reading "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} { fail "$mode: $line" }
}
# Every port carries a delay in each mode, so any line that check_setup prints fails.
sta::redirect_string_begin
check_setup -verbose
set setup [split [string trim [sta::redirect_string_end]] "\n"]
foreach line $setup {
  if {[string trim $line] ne ""} { fail "$mode: [string trim $line]" }
}
puts "checked $mode constraints"

# macros: inside the core, on the manufacturing grid, fixed, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} { fail "[$inst getName] off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { fail "[$inst getName] not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMax] > [$them xMin] && [$them xMax] > [$box xMin] && [$box yMax] > [$them yMin] && [$them yMax] > [$box yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# supplies: every supply pin on its net, and each net in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open < 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
      incr open
    }
  }
}
if {$open} { fail "$open supply pins unconnected" }
# Cells are not on their rows before detailed placement, so the grid is checked on its own shapes here.
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net: $message" }
}
puts "checked supplies"

puts "global placement gate: $failures failures"
if {$failures} { exit 1 }
