source [file join [file dirname [info script]] setup.tcl]

read_db $::env(SPARES_START_ODB)
stage_hook PRE_CLOSE_TCL
stage_hook PRE_SPARES_TCL

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# HELD CLOCK WIRES
# The router moves neighbouring wires, clock nets among them, when it lays
# new nets on a routed block. Every clock net of release 1.1 becomes special
# wiring here, which the router keeps out of and never changes, and its
# original wiring is spliced back into the written layout. Signal
# nets stay free, since held signal wires leave a fifth of the spare pins
# without access.
set held_list [open $::env(RESULTS_DIR)/held_nets.txt w]
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  puts $held_list [$net getName]
  incr held_nets
}
close $held_list
puts "Held clock nets: $held_nets with $held_shapes shapes"

source [file join [file dirname [info script]] modes.tcl]

remove_fillers
global_route -start_incremental

# SPARE CELLS
# A cluster carries glue logic for a metal-only change anywhere on the die.
# Its two diodes are there because such a change cannot add one.
set cluster_cells {
  sdff0 sdfrbpq_1 sdff1 sdfrbpq_1 cgate slgcp_1 nand0 nand2_1 nand1 nand2_1
  nor0 nor2_1 nor1 nor2_1 inv0 inv_1 inv1 inv_1 inv2 inv_1 inv3 inv_1
  a21oi a21oi_1 o21ai o21ai_1 mux mux2_1 xor xor2_1 buf buf_4
  diode0 antennanp diode1 antennanp tiehi tiehi
}

proc bank_cells {} {
  set cells {}
  foreach group {0 1} {
    lappend cells g${group}_gate slgcp_1 g${group}_root buf_8
    foreach leaf {0 1 2 3} {
      lappend cells g${group}_leaf$leaf buf_2
    }
    for {set flop 0} {$flop < 16} {incr flop} {
      lappend cells g${group}_ff$flop sdfrbpq_1
    }
  }
  for {set index 0} {$index < 16} {incr index} {
    lappend cells mux$index mux2_1
  }
  for {set index 0} {$index < 8} {incr index} {
    lappend cells a21oi$index a21oi_1 o21ai$index o21ai_1
  }
  return $cells
}

proc new_inst {name master_name} {
  set master [[ord::get_db] findMaster sg13g2_$master_name]
  if {$master eq "NULL"} {
    fail_stage "no master sg13g2_$master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc input_count {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# The cells start in a block of rows around the target, in the order given,
# so that the legalizer keeps a group together.
proc seed_group {insts x y} {
  set width 0
  foreach inst $insts {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set height [[lindex $insts 0] getMaster]
  set height [$height getHeight]
  set rows [expr {max(1, int(ceil(sqrt($width / (4.0 * $height)))))}]
  set row_width [expr {$width / $rows}]
  set left [expr {$x - $row_width / 2}]
  set cursor_x $left
  set cursor_y [expr {$y - $rows * $height / 2}]
  foreach inst $insts {
    if {$cursor_x - $left > $row_width} {
      set cursor_x $left
      set cursor_y [expr {$cursor_y + $height}]
    }
    $inst setLocation [expr {int($cursor_x)}] [expr {int($cursor_y)}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + [[$inst getMaster] getWidth]}]
  }
}

# PLANNED GAPS
# When the covering script has planned a free gap for each cell of a group,
# widest first, each cell starts in its gap, so that the legalizer keeps a
# group together in a crowded layout as well.
set planned [dict create]
if {[info exists ::env(SPARE_CELL_PLACES)] && $::env(SPARE_CELL_PLACES) ne ""} {
  set csv [open $::env(SPARE_CELL_PLACES) r]
  gets $csv header
  if {$header ne "name,width,x,y"} {
    fail_stage "unexpected header in $::env(SPARE_CELL_PLACES): $header"
  }
  while {[gets $csv line] >= 0} {
    lassign [split $line ","] name width x y
    if {![string is double -strict $width] || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail_stage "unparsed gap line: $line"
    }
    dict lappend planned $name [list $width [expr {round($x * $units)}] [expr {round($y * $units)}]]
  }
  close $csv
}

# The orientation of each row, by its y, for the cells that start in it.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc place_planned {name insts gaps} {
  set by_width [lsort -integer -decreasing -index 0 [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]]
  if {[llength $by_width] != [llength $gaps]} {
    fail_stage "group $name has [llength $by_width] cells and [llength $gaps] planned gaps"
  }
  foreach cell $by_width gap $gaps {
    lassign $cell width inst
    lassign $gap planned_width x y
    if {abs([ord::dbu_to_microns $width] - $planned_width) > 0.01} {
      fail_stage "group $name: [[$inst getMaster] getName] does not fit the gap planned for $planned_width um"
    }
    if {![dict exists $::row_orient $y]} {
      fail_stage "group $name: no row at the gap planned at y [ord::dbu_to_microns $y] um"
    }
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# TARGETS
set targets {}
set csv [open $::env(SPARE_CLUSTERS) r]
gets $csv header
if {$header ne "name,kind,x,y"} {
  fail_stage "unexpected header in $::env(SPARE_CLUSTERS): $header"
}
while {[gets $csv line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign [split $line ","] name kind x y
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    fail_stage "unparsed target line: $line"
  }
  lappend targets [list $name $kind [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
close $csv

# CLUSTERS AND BANK
# Ties are counted from the inputs that they must hold, at most 8 a tie, as
# the kit's fanout limit binds tie nets too.
set groups {}
set bank_clock_nets {}
foreach target $targets {
  lassign $target name kind x y
  set insts {}
  if {$kind eq "bank"} {
    set prefix spare_bank_
    set cells [bank_cells]
  } else {
    set prefix spare_${name}_
    set cells $cluster_cells
  }
  foreach {role master} $cells {
    lappend insts [new_inst $prefix$role $master]
  }
  if {$kind eq "bank"} {
    foreach group {0 1} {
      set gate [$block findInst ${prefix}g${group}_gate]
      set root [$block findInst ${prefix}g${group}_root]
      set gclk [new_net ${prefix}g${group}_gclk]
      lappend bank_clock_nets $gclk
      [$gate findITerm GCLK] connect $gclk
      [$root findITerm A] connect $gclk
      set trunk [new_net ${prefix}g${group}_trunk]
      lappend bank_clock_nets $trunk
      [$root findITerm X] connect $trunk
      foreach leaf {0 1 2 3} {
        set buffer [$block findInst ${prefix}g${group}_leaf$leaf]
        [$buffer findITerm A] connect $trunk
        set leaf_net [new_net ${prefix}g${group}_clk$leaf]
        lappend bank_clock_nets $leaf_net
        [$buffer findITerm X] connect $leaf_net
        for {set flop [expr {4 * $leaf}]} {$flop < 4 * $leaf + 4} {incr flop} {
          [[$block findInst ${prefix}g${group}_ff$flop] findITerm CLK] connect $leaf_net
        }
      }
    }
  }
  set ties {}
  set tie_count [expr {([input_count $insts] + 7) / 8}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [new_inst ${prefix}tielo$tie tielo]
    lappend ties $inst
    lappend insts $inst
  }
  set group_name [expr {$kind eq "bank" ? "bank" : $name}]
  if {[dict size $planned] > 0} {
    if {![dict exists $planned $group_name]} {
      fail_stage "no planned gaps for group $group_name"
    }
    place_planned $group_name $insts [dict get $planned $group_name]
  } else {
    seed_group $insts $x $y
  }
  lappend groups [list $prefix $insts $ties]
}

# BANK CLOCK NETS
# Typed as the level asks: SIGNAL in release 1.2, CLOCK from release 2.0 on.
set bank_clock_type SIGNAL
if {[info exists ::env(SPARE_BANK_CLOCK)] && $::env(SPARE_BANK_CLOCK) ne ""} {
  set bank_clock_type $::env(SPARE_BANK_CLOCK)
}
foreach net $bank_clock_nets {
  $net setSigType $bank_clock_type
}
puts "Bank clock nets: [llength $bank_clock_nets] typed $bank_clock_type"

# LEGALIZATION
# Every cell of the start is locked, so the spares take free sites only.
# Sites under the held clock wires of Metal1 and Metal2 are blocked while
# the spares are legalized, since a pin under such a wire has no access.
set blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![$net isSpecial] || [$net getName] in {VDD VSS}} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {Metal1 Metal2}} {
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - 240}] [$box yMin] \
                             [expr {[$box xMax] + 240}] [$box yMax]]
      }
    }
  }
}
puts "Sites blocked under held clock wires: [llength $blockages] shapes"
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Cells that start in planned gaps stay there, since the legalizer on a
# routed layout moved a few flops out of free gaps by up to 129 um. The
# planned gaps are free sites that leave no gap of one site; sign-off's
# placement check judges them.
if {[dict size $planned] > 0} {
  foreach group $groups {
    foreach inst [lindex $group 1] {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# TIE NETS
# After legalization each tie takes the eight nearest open inputs, so that
# tie nets stay within a few rows.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_nets 0
foreach group $groups {
  lassign $group prefix insts ties
  set open_pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend open_pins [list $iterm {*}[centre $inst]]
      }
    }
  }
  set index 0
  foreach tie $ties {
    lassign [centre $tie] tie_x tie_y
    set by_distance {}
    foreach pin $open_pins {
      lassign $pin iterm x y
      lappend by_distance [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $pin]
    }
    set chosen [lrange [lsort -integer -index 0 $by_distance] 0 7]
    set net [new_net ${prefix}tie$index]
    [$tie findITerm L_LO] connect $net
    foreach entry $chosen {
      set pin [lindex $entry 1]
      [lindex $pin 0] connect $net
      set open_pins [lsearch -all -inline -not -exact $open_pins $pin]
    }
    incr index
    incr tie_nets
  }
  if {[llength $open_pins] > 0} {
    fail_stage "[llength $open_pins] inputs of ${prefix}* left without a tie"
  }
}

# DONT TOUCH
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_count
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spare cells: $spare_count in [llength $groups] groups, $tie_nets tie nets"

# ROUTING
global_connect
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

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
  } elseif {[dict get $end_cells $name] ne $state} {
    lappend changes [list changed $name [lindex $state 0]]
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
foreach kind {added removed changed} {
  set count($kind) [llength [lsearch -all -index 0 $changes $kind]]
}
puts [format "Changed instances: %d of %d, %d added, %d removed, %d resized or moved" \
        [llength $changes] $counted $count(added) $count(removed) $count(changed)]
if {$count(removed) + $count(changed) > 0} {
  fail_stage "cells of release 1.1 were removed, resized or moved"
}

# DEF writes a special wire as a path, which needs one even side. The few
# patches of odd width and length are widened in the written copy only,
# since the splice puts back every held net's original wiring.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![$net isSpecial] || [$net getName] in {VDD VSS}} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && ([$box getDX] % 2) && ([$box getDY] % 2)} {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [expr {[$box xMax] + 5}] [$box yMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $special $layer {*}$rect NONE
      }
    }
  }
}
write_def $::env(RESULTS_DIR)/6_1_spares.def
