proc scan_master {master} {
  if {[regexp {^sky130_fd_sc_hd__(dfrtp|dfstp|dfxtp|dfrtn)_(\d+)$} [$master getName] -> kind size]} {
    return [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$size]
  }
  return NULL
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each flop becomes its mux-D twin under the same name, with SCE on scan_en and SCD on its own Q until the
# chains are stitched after global placement.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set enable [port_net $block scan_en]
  set replaced 0
  set unmapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__*df* [$master getName]] || [string match *sdf* [$master getName]]} continue
    set twin [scan_master $master]
    if {$twin eq "NULL"} {
      lappend unmapped "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set new [odb::dbInst_create $block $twin ${name}.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set q [[$new findITerm Q] getNet]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block ${name}.q]
      [$new findITerm Q] connect $q
    }
    [$new findITerm SCE] connect $enable
    [$new findITerm SCD] connect $q
    odb::dbInst_destroy $inst
    $new rename $name
    incr replaced
  }
  if {[llength $unmapped]} {
    error "scan: no mux-D twin for [llength $unmapped] flops, first [lrange $unmapped 0 4]"
  }
  puts "scan: $replaced flops replaced by mux-D scan flops"
  return $replaced
}

proc is_scan_flop {inst} {
  string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

# The clock port behind a register, through clock gates and clock buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      *dlclkp* { set net [[[$driver getInst] findITerm CLK] getNet] }
      *clkbuf* - *__buf_* - *clkdlybuf* { set net [[[$driver getInst] findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A register that samples another clock domain, an input port or an asynchronous reset port may be the first
# stage of a synchronizer, and must not end a chain.
proc may_be_sync_stage {inst domain} {
  foreach pin {D RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [is_scan_flop $driver] && [clock_domain $driver] ne $domain} { return 1 }
  }
  return 0
}

# Chains run along a serpentine in bands, so that each chain covers one area. The die is cut into five
# parts at the edges of the macro columns, and the order runs down the outer west channel, up the west
# channel, down the row channels over the middle column, up the east channel and down the outer east
# channel, so that no link between two flops crosses a macro. chains is a list of {domain count}, and chain
# numbers follow that order.
proc stitch_scan_chains {chains band} {
  set block [ord::get_db_block]
  set edges [macro_column_edges $block]
  set band_dbu [expr {$band * [$block getDbUnitsPerMicron]}]
  set bands [expr {int([[$block getDieArea] yMax] / $band_dbu) + 1}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} { error "scan: no clock port found behind [$inst getName]" }
    lassign [$inst getLocation] x y
    set part 0
    foreach edge $edges {
      if {$x >= $edge} { incr part }
    }
    set row [expr {int($y / $band_dbu)}]
    if {$part % 2 == 0} { set row [expr {$bands - 1 - $row}] }
    dict lappend flops $domain [list [expr {$part * $bands + $row}] $x $inst]
  }
  set chain 0
  set report {}
  foreach {domain count} $chains {
    if {![dict exists $flops $domain]} { error "scan: no registers on $domain" }
    set ordered [serpentine [dict get $flops $domain]]
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]
      set end [llength $members]
      while {$end > 0 && [may_be_sync_stage [lindex $members [expr {$end - 1}]] $domain]} { incr end -1 }
      if {$end == 0} { error "scan: chain $chain has only synchronizer stages" }
      if {$end < [llength $members]} {
        set tail [lindex $members [expr {$end - 1}]]
        set members [concat [lreplace $members [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]
      }
      connect_chain $block $chain $members
      lappend report [list $chain $domain [llength $members]]
      incr chain
    }
    dict unset flops $domain
  }
  if {[dict size $flops]} { error "scan: registers on [dict keys $flops] have no chain" }
  foreach line $report { puts "scan: chain [lindex $line 0] on [lindex $line 1], [lindex $line 2] flops" }
  return $report
}

# Bands run in turn east and west, counting only bands that hold flops, so that each band starts at the end
# where the last one stopped.
proc serpentine {items} {
  set ordered {}
  set eastward 1
  set last_band ""
  set members {}
  foreach item [concat [lsort -integer -index 0 $items] {{end 0 {}}}] {
    lassign $item band x inst
    if {$band ne $last_band && [llength $members]} {
      set sorted [lsort -integer -index 0 $members]
      if {!$eastward} { set sorted [lreverse $sorted] }
      foreach member $sorted { lappend ordered [lindex $member 1] }
      set eastward [expr {!$eastward}]
      set members {}
    }
    set last_band $band
    lappend members [list $x $inst]
  }
  return $ordered
}

proc connect_chain {block chain members} {
  set previous [port_net $block scan_in\[$chain\]]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out comes from a tie cell, usually through a port buffer: hand that buffer the chain
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [string match *__buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
    remove_unloaded_tie $tie
  } else {
    $port disconnect
    $port connect $previous
  }
}

proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [string match *conb* [[$driver getMaster] getName]]} {
    set other [expr {[[$driver findITerm HI] getNet] eq $net ? "LO" : "HI"}]
    if {[[$driver findITerm $other] getNet] eq "NULL"} { odb::dbInst_destroy $driver }
  }
  odb::dbNet_destroy $net
}

# west edge of the macro field, the two edges of the middle column and the east edge of the field
proc macro_column_edges {block} {
  set core [$block getCoreArea]
  set third [expr {([$core xMax] - [$core xMin]) / 3}]
  set field_west [$core xMax]
  set field_east [$core xMin]
  set middle_west [$core xMax]
  set middle_east [$core xMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set field_west [expr {min($field_west, [$box xMin])}]
    set field_east [expr {max($field_east, [$box xMax])}]
    set center [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    if {$center < $third || $center > 2 * $third} continue
    set middle_west [expr {min($middle_west, [$box xMin])}]
    set middle_east [expr {max($middle_east, [$box xMax])}]
  }
  if {$middle_west >= $middle_east} { error "scan: no macro in the middle column" }
  return [list $field_west $middle_west $middle_east $field_east]
}
