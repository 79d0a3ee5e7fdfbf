source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START_ODB)

# HOOKS
# The closure stage's hook, and the functional ECO's own after it, which may
# let more messages pass.
stage_hook PRE_CLOSE_TCL
stage_hook PRE_ECO2_TCL

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source [file join [file dirname [info script]] modes.tcl]

# PARASITICS
proc scale_spef {source target factor} {
  set in [open $source r]
  set out [open $target w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set fields [split $line " "]
      lset fields end [expr {[lindex $fields end] * $factor}]
      set line [join $fields " "]
    } elseif {[string match "\*CAP*" $line] || [string match "\*RES*" $line] || [string match "\*CONN*" $line]} {
      set section [string trim $line]
    } elseif {$section eq "*CAP" && [regexp {^\d+ } $line]} {
      set fields [split $line " "]
      lset fields end [expr {[lindex $fields end] * $factor}]
      set line [join $fields " "]
    }
    puts $out $line
  }
  close $in
  close $out
}

proc read_eco_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set nominal $::env(RESULTS_DIR)/eco_nominal.spef
  write_spef $nominal
  scale_spef $nominal $::env(RESULTS_DIR)/eco_slow.spef 1.12
  scale_spef $nominal $::env(RESULTS_DIR)/eco_fast.spef 0.88
  read_spef $::env(RESULTS_DIR)/eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef
  file delete $nominal $::env(RESULTS_DIR)/eco_slow.spef $::env(RESULTS_DIR)/eco_fast.spef
  foreach scene {slow fast shift_slow shift_fast} {
    puts "Slack in scene $scene, setup and hold:"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                + [sta::max_fanout_violation_count]}]
}

proc legalize_changes {start_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers
read_eco_parasitics
global_route -start_incremental

# FUNCTIONAL CHANGE
# scripts/eco_cones.py compares the netlist of the changed RTL with the one
# that this layout was built from. Its lists name the new registers and clock
# gates, the cells of every changed fan-in cone, and the nets that those
# cones read from the layout.
source $::env(ECO_CONES_TCL)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail_stage "no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail_stage "[plain_name $inst] has no pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set touched_nets {}
proc touch {net} {
  lappend ::touched_nets [$net getName]
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# Registers are made as scan flops, as the flow's scan step makes them.
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
}
set new_insts [dict create]
foreach entry $eco_cells {
  lassign $entry name master
  if {$name in $eco_registers} {
    set master [regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_]
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    fail_stage "no cell $master in the updated kit"
  }
  dict set new_insts $name [odb::dbInst_create $block $master_object [db_name $name]]
}
puts "Functional change: [dict size $new_insts] cells and [dict size $new_nets] nets added"

proc leaf_net {leaf near_inst} {
  lassign [dict get $::leaves $leaf] kind readers
  if {$kind eq "pin"} {
    lassign [lindex $readers 0] name pin
    set net [[find_iterm [find_inst $name] $pin] getNet]
    if {$net eq "NULL"} {
      fail_stage "$name/$pin has no net in the layout"
    }
    return $net
  }
  set best ""
  set best_distance 0
  foreach reader $readers {
    lassign $reader name pin
    set inst [find_inst $name]
    set net [[find_iterm $inst $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set spare [expr {[load_count $net] < 8}]
    set measure [expr {[distance $inst $near_inst] + ($spare ? 0 : 1e9)}]
    if {$best eq "" || $measure < $best_distance} {
      set best $net
      set best_distance $measure
    }
  }
  if {$best eq ""} {
    fail_stage "no reader of $leaf has a net in the layout"
  }
  return $best
}

set leaves [dict create]
foreach entry $eco_leaves {
  lassign $entry net kind readers
  dict set leaves $net [list $kind $readers]
}

# Pins on new nets and on leaves read through one pin are joined now. Pins
# on a port or a wide net wait for placement, which decides their reader.
set waiting {}
foreach entry $eco_connections {
  lassign $entry name pin reference
  set inst [dict get $new_insts $name]
  set iterm [find_iterm $inst $pin]
  if {[string match new:* $reference]} {
    join_pin $iterm [dict get $new_nets [string range $reference 4 end]]
  } elseif {[lindex [dict get $leaves [string range $reference 5 end]] 0] eq "pin"} {
    join_pin $iterm [leaf_net [string range $reference 5 end] $inst]
  } else {
    lappend waiting [list $inst $iterm [string range $reference 5 end]]
  }
}

# CHANGED REGISTERS
# Each changed register reads its new cone, and what only its old cone read
# is removed, back to the first net with other readers.
set removed_cells {}
set old_nets {}
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set iterm [find_iterm $inst $pin]
  lappend old_nets [$iterm getNet]
  if {[string match new:* $reference]} {
    join_pin $iterm [dict get $new_nets [string range $reference 4 end]]
  } else {
    join_pin $iterm [leaf_net [string range $reference 5 end] $inst]
  }
}

proc sweep {net} {
  if {[$net getSigType] ne "SIGNAL" || [load_count $net] > 0} {
    return
  }
  set driver [net_driver $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend ::removed_cells [list [plain_name $inst] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_cells [list [plain_name $inst] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    touch $input
    sweep $input
  }
}

foreach net [lsort -unique $old_nets] {
  if {$net ne "NULL"} {
    sweep $net
  }
}
puts "Functional change: [llength $eco_rewires] register pins moved to new cones, [llength $removed_cells] cells left dead and removed"

# PLACEMENT
# The new registers and gates go beside their loads, so that the floors sit
# next to the register file that reads them, and each cone cell at the mean
# of the cells that it connects with. A few rounds let the cones settle
# between their leaves and their registers. Clock, reset and scan pins do
# not pull, and the legalizer then takes every new cell to the nearest free
# sites with every other cell locked.
proc pull_pins {inst loads_only} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    if {[load_count $net] > 16 || ($loads_only && ![$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

dict for {name inst} $new_insts {
  set reference [find_inst [lindex [lindex $eco_rewires 0] 0]]
  $inst setLocation {*}[$reference getLocation]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $new_insts {
    set points [pull_pins $inst [expr {$name in $eco_registers || $name in $eco_gates}]]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $inst setLocation [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]
  }
}
legalize_changes $start_cells

# Wide nets and ports are now read from the nearest existing reader.
foreach entry $waiting {
  lassign $entry inst iterm leaf
  join_pin $iterm [leaf_net $leaf $inst]
}

# CLOCK GATES AND LEAVES
# The kit's fanout limit of 8 binds the clock too. Each new gate drives one
# drive-8 buffer and drive-2 leaves of four flops each, as the tree builder
# did under the register file's own gates, so the new flops arrive with their
# neighbours. The gate hangs on the nearest leaf net of the tree that still
# has room, beside the gates of the register file.
proc new_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "clknet_$name"]
  $output setSigType CLOCK
  join_pin [$inst findITerm A] $net
  join_pin [$inst findITerm X] $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set ::new_insts $name $inst
  return $output
}

proc mean_location {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail_stage "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set unit [join [lrange [split [lindex $eco_gates 0] .] 0 end-2] .]
set tap_candidates {}
set arrivals {}
foreach other [$block getInsts] {
  set name [plain_name $other]
  if {[[$other getMaster] getName] ne "sg13g2_slgcp_1" || [dict exists $new_insts $name] || ![string match "$unit.*" $name]} {
    continue
  }
  set net [[$other findITerm CLK] getNet]
  set arrival [clock_arrival [get_pins "$name/CLK"]]
  lappend arrivals $arrival
  if {[string match clknet_leaf_* [plain_name $net]]} {
    lappend tap_candidates [list $net $arrival $other]
  }
}
if {[llength $arrivals] == 0} {
  fail_stage "no clock gate of $unit to tap beside"
}
set tap_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Clock taps: mean arrival at the gates of %s %.3f ns at slow" $unit $tap_target]
set used_taps {}

set leaf_master sg13g2_buf_2
set clock_cells {}
foreach gate_name $eco_gates {
  set gate [dict get $new_insts $gate_name]
  set gated [[find_iterm $gate GCLK] getNet]
  $gated setSigType CLOCK
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] == 0} {
    fail_stage "gate $gate_name clocks nothing"
  }
  set tag [string map {. _ [ _ ] _ \\ {}} [regsub {\.u_cell$} $gate_name ""]]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $flop [expr {$y * 1e6 + $x}]]
  }
  set ordered [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
  set groups {}
  for {set index 0} {$index < [llength $ordered]} {incr index 4} {
    lappend groups [lrange $ordered $index [expr {$index + 3}]]
  }
  set leaf_places [lmap group $groups {mean_location $group}]
  lassign [mean_location $flops] root_x root_y

  set root_net [new_buffer "clkbuf_eco2_0_$tag" sg13g2_buf_8 $gated $root_x $root_y]
  lappend clock_cells "clkbuf_eco2_0_$tag"
  set leaf_index 0
  foreach group $groups place $leaf_places {
    set name "clkbuf_eco2_leaf_${leaf_index}_$tag"
    set leaf_net [new_buffer $name $leaf_master $root_net {*}$place]
    lappend clock_cells $name
    foreach flop $group {
      join_pin [$flop findITerm CLK] $leaf_net
    }
    incr leaf_index
  }
  $gate setLocation [expr {int($root_x)}] [expr {int($root_y)}]

  # The tap: a leaf net of the tree that clocks another gate of the same
  # unit and has room, whose arrival lies nearest the mean of those gates,
  # with each micron of the way to it counted as 0.5 ps. No two new gates
  # share a tap, so each tap takes one more load at most.
  set best ""
  set best_score 0
  foreach candidate $tap_candidates {
    lassign $candidate net arrival other
    if {$net in $used_taps || [load_count $net] >= 8} {
      continue
    }
    set score [expr {abs($arrival - $tap_target) + 0.5e-6 * [distance $other $gate]}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    fail_stage "no leaf net of the clock tree has room for $gate_name"
  }
  lappend used_taps $best
  join_pin [find_iterm $gate CLK] $best
  puts "Clock gate $gate_name: [llength $flops] flops on [llength $groups] leaves, from [plain_name $best]"
}
legalize_changes $start_cells

# SCAN
# The new flops take scan enable from the nearest existing scan flop.
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set new_flops [lmap name $eco_registers {dict get $new_insts $name}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $new_insts [plain_name $inst]]} {
    lappend scan_flops $inst
  }
}
foreach flop $new_flops {
  set best ""
  set best_distance 0
  foreach other $scan_flops {
    set measure [distance $other $flop]
    if {$best eq "" || $measure < $best_distance} {
      set best $other
      set best_distance $measure
    }
  }
  join_pin [find_iterm $flop SCE] [[$best findITerm SCE] getNet]
}

# Walks a clock pin back through buffers to its gate.
proc clock_gate_of {flop} {
  set iterm [$flop findITerm CLK]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Walks a scan input back through buffers to the flop or port that feeds it.
proc scan_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [list port [plain_name [lindex [$net getBTerms] 0]]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      return [list flop $inst]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list none [plain_name $inst]]
    }
  }
}

set next_flop [dict create]
set chain_heads [dict create]
foreach inst $scan_flops {
  lassign [scan_source [$inst findITerm SCD]] kind source
  switch $kind {
    port {dict set chain_heads $source $inst}
    flop {dict set next_flop $source $inst}
    default {fail_stage "scan input of [plain_name $inst] comes from no flop or port ($source)"}
  }
}
set chains {}
for {set index 0} {$index < 7} {incr index} {
  set flop [dict get $chain_heads "scan_in\[$index\]"]
  set chain [list $flop]
  while {[dict exists $next_flop $flop]} {
    set flop [dict get $next_flop $flop]
    lappend chain $flop
  }
  lappend chains $chain
}

# Each gate's flops stay together in one run of one chain, as the scan
# stitch keeps them, and each group goes to the shortest chain at the time,
# at its link nearest to the group that joins two runs of other gates. The clk chains must end within 2% of
# each other.
set link_report {}
foreach gate_name $eco_gates {
  set gate [dict get $new_insts $gate_name]
  set group [lmap name $eco_registers {
    set flop [dict get $new_insts $name]
    if {[clock_gate_of $flop] ne $gate} {
      continue
    }
    set flop
  }]
  if {[llength $group] == 0} {
    continue
  }
  lassign [mean_location $group] group_x group_y

  set lengths [lmap chain $chains {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set choice ""
  foreach index [lsearch -all -exact $lengths $shortest] {
    set chain [lindex $chains $index]
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      set before_gate [clock_gate_of [lindex $chain $position]]
      if {$before_gate ne "" && $before_gate eq [clock_gate_of [lindex $chain [expr {$position + 1}]]]} {
        continue
      }
      lassign [[lindex $chain $position] getLocation] x y
      set measure [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$choice eq "" || $measure < [lindex $choice 2]} {
        set choice [list $index $position $measure]
      }
    }
  }
  lassign $choice index position measure
  set chain [lindex $chains $index]
  set before [lindex $chain $position]
  set after [lindex $chain [expr {$position + 1}]]

  # Along the link from the flop before to the flop after.
  lassign [$before getLocation] before_x before_y
  lassign [$after getLocation] after_x after_y
  set keyed {}
  foreach flop $group {
    lassign [$flop getLocation] x y
    lappend keyed [list $flop [expr {($x - $before_x) * ($after_x - $before_x) + ($y - $before_y) * ($after_y - $before_y)}]]
  }
  set group [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]

  set link [[$after findITerm SCD] getNet]
  foreach flop $group {
    join_pin [$flop findITerm SCD] $link
    set link [[$flop findITerm Q] getNet]
  }
  join_pin [$after findITerm SCD] $link
  lset chains $index [concat [lrange $chain 0 $position] $group [lrange $chain [expr {$position + 1}] end]]
  lappend link_report "chain $index: [llength $group] flops of [plain_name $gate] after [plain_name $before], [format %.0f [expr {$measure / 1000.0}]] um away"
}
foreach line $link_report {
  puts "Scan $line"
}
set lengths [lmap chain $chains {llength $chain}]
puts "Scan chains: $lengths flops on clk"
if {[tcl::mathfunc::max {*}$lengths] > 1.02 * [tcl::mathfunc::min {*}$lengths]} {
  fail_stage "the longest clk chain is over 2% longer than the shortest"
}
foreach name $eco_registers {
  if {[lsearch -exact [concat {*}$chains] [dict get $new_insts $name]] < 0} {
    fail_stage "$name is in no chain"
  }
}

# The new flops reset with the register file.
foreach flop $new_flops {
  if {[[find_iterm $flop RESET_B] getNet] eq "NULL"} {
    fail_stage "[plain_name $flop] has no reset"
  }
}

# Every net whose pins changed loses its wires, and the router lays them
# again.
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# REPAIR
repair_electrical
repair_timing -setup -setup_margin 0.05
set hold_margin 0.05
source [file join [file dirname [info script]] hold.tcl]
legalize_changes $start_cells
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
repair_antennas sg13g2_antennanp -ratio_margin 10
legalize_changes $start_cells
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
read_eco_parasitics

# LATE ELECTRICAL REPAIR
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc late_repair {margin} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design -slew_margin $margin -cap_margin $margin
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
}

set late_margin 15
for {set round 0} {$round < 2} {incr round} {
  puts "Electrical violations after routing: [electrical_violations]"
  set before [cell_masters]
  global_route -start_incremental
  late_repair $late_margin
  if {[cell_masters] eq $before} {
    puts "Late repair at a margin of $late_margin%: nothing to change"
    global_route -end_incremental
    break
  }
  legalize_changes $start_cells
  global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
  read_eco_parasitics
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CHANGED INSTANCES
set end_cells [dict create]
foreach inst [$block getInsts] {
  dict set end_cells [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changes {}
set counted 0
dict for {name state} $start_cells {
  if {[string match sg13g2_fill_* [lindex $state 0]]} {
    continue
  }
  incr counted
  if {![dict exists $end_cells $name]} {
    lappend changes [list removed $name [lindex $state 0]]
  } elseif {[lindex [dict get $end_cells $name] 0] ne [lindex $state 0]} {
    lappend changes [list resized $name "[lindex $state 0] [lindex [dict get $end_cells $name] 0]"]
  } elseif {[lrange [dict get $end_cells $name] 1 2] ne [lrange $state 1 2]} {
    lappend changes [list moved $name [lindex $state 0]]
  }
}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name] && ![string match sg13g2_fill_* [lindex $state 0]]} {
    lappend changes [list added $name [lindex $state 0]]
  }
}
set list_file [open $::env(RESULTS_DIR)/changed_instances.txt w]
foreach change [lsort -index 1 $changes] {
  puts $list_file [join $change " "]
}
close $list_file
foreach kind {added removed resized moved} {
  set count($kind) [llength [lsearch -all -index 0 $changes $kind]]
}
puts [format "Changed instances: %d of %d (%.2f%%), %d added, %d removed, %d resized, %d moved" \
        [llength $changes] $counted [expr {100.0 * [llength $changes] / $counted}] \
        $count(added) $count(removed) $count(resized) $count(moved)]

write_stage 6_final
