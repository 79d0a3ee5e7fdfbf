# SCAN CHAINS
# Chains are stitched by location after the first global placement. Flops
# behind one clock gate stay consecutive, so a shift path rarely crosses
# between branches of the tree. Ungated flops are ordered one by one.
set chains_per_clock {clk 7 ring_clk 1}
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set clock_gate_master sg13g2_slgcp_1

set block [ord::get_db_block]
set core [$block getCoreArea]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks from a clock pin back to its port and returns the port and the nearest
# clock gate on the way.
proc clock_source {iterm} {
  set gate ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gate]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [list [$driver getName] $gate]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      fail_stage "clock of [$iterm getName] passes [$inst getName], which is no buffer"
    }
    set iterm [lindex $inputs 0]
  }
}

# Serpentine key over horizontal bands, so that neighbours along the chain
# are neighbours on the die.
proc serpentine_key {x y band_height} {
  set band [expr {int(($y - [$::core yMin]) / $band_height)}]
  if {$band % 2} {
    set x [expr {[$::core xMax] - $x}]
  }
  return [expr {$band * 1e9 + $x}]
}

# COLLECT FLOPS
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] clock gate
  if {![dict exists $chains_per_clock $clock]} {
    fail_stage "flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set group [expr {$gate eq "" ? [$inst getName] : $gate}]
  dict lappend flops_by_clock $clock [list $group $x $y $inst]
}

# ORDER AND SPLIT
set chain_index 0
set chains {}
foreach {clock count} $chains_per_clock {
  if {![dict exists $flops_by_clock $clock]} {
    fail_stage "no flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  set band_height [expr {[$core dy] / (2.0 * $count)}]

  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 0] $flop
  }
  set group_keys {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set size [llength $members]
    lappend group_keys [list $group \
      [serpentine_key [expr {$sum_x / $size}] [expr {$sum_y / $size}] $band_height]]
  }

  set order {}
  foreach entry [lsort -real -index 1 $group_keys] {
    set keyed {}
    foreach member [dict get $groups [lindex $entry 0]] {
      lassign $member group x y inst
      lappend keyed [list $inst [serpentine_key $x $y $band_height]]
    }
    foreach item [lsort -real -index 1 $keyed] {
      lappend order [lindex $item 0]
    }
  }

  # A chain must not end on a synchronizer's first stage, whose output is
  # metastable in shift. The last other flop then moves to the end.
  set total [llength $order]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($total * ($part + 1)) / $count}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [string match "*stage1_q*" [[lindex $chain $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      fail_stage "chain $chain_index holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $chain_index $clock $chain]
    incr chain_index
    set start $end
  }
}

# STITCH
proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[plain_name $bterm] eq $name} {
      return $bterm
    }
  }
  fail_stage "no port $name"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Nets at the macro pins are held against repair, so each is opened for the
# moment of its scan connection.
proc join_net {net pin} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $held
}

# The netlist ties each scan output low, maybe through buffers. Logic that
# drove only the port goes, back to the first net with other loads.
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

foreach entry $chains {
  lassign $entry index clock chain

  set scan_in [find_port "scan_in\[$index\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $source
  }

  foreach flop $chain {
    join_net $source [$flop findITerm SCD]
    set source [output_net [$flop findITerm Q] "scan_q_[$flop getId]"]
  }

  set scan_out [find_port "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  join_net $source $scan_out
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  set longest 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  puts [format "Scan chain %d on %s: %d flops, longest link %.0f um, last %s" $index $clock \
    [llength $chain] [ord::dbu_to_microns $longest] [plain_name [lindex $chain end]]]
}
