read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failed 0

proc judge {name problems} {
  if {[llength $problems] == 0} {
    puts "Check $name: ok"
    return
  }
  incr ::failed
  puts "Check $name: FAIL"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  if {[llength $problems] > 10} {
    puts "  and [expr {[llength $problems] - 10}] more"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# SETTINGS
set problems {}
if {$::env(CORE_UTILIZATION) != 53} {
  lappend problems "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 53"
}
if {abs($::env(CORE_ASPECT_RATIO) - 2.0 / 3.0) > 0.001} {
  lappend problems "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not 2/3"
}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not Metal5"
}
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
  lappend problems "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}
judge settings $problems

# OUTLINE AND UTILIZATION
set problems {}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 2.0 / 3.0) > 0.01} {
  lappend problems [format "core is %.1f x %.1f um, not 3:2" [um [$core dx]] [um [$core dy]]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
  $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
# The outline is sized at 53% from the synthesized netlist. Scan flops and
# repair add area, and above 60% the channels stop routing.
if {$utilization < $::env(CORE_UTILIZATION) - 1.0 || $utilization > 60.0} {
  lappend problems [format "utilization %.1f%% is outside %d to 60%%" $utilization $::env(CORE_UTILIZATION)]
}
judge outline $problems

# MACROS
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set plan {
  u_buffer 0 R0 u_buffer 1 R0 u_buffer 2 R0
  u_buffer 3 MX u_buffer 4 MX u_buffer 5 MX
  u_buffer 6 R0 u_buffer 7 MX u_map 0 R0 u_map 1 MX
}
set problems {}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne $sram_master} {
      lappend problems "[plain_name $inst] is a [[$inst getMaster] getName]"
    } elseif {[regexp {^(u_buffer|u_map)[./]sram\[([0-9]+)\][./]} [plain_name $inst] -> unit index]} {
      dict set macros "$unit $index" $inst
    } else {
      lappend problems "[plain_name $inst] is no planned SRAM"
    }
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {unit index orient} $plan {
  if {![dict exists $macros "$unit $index"]} {
    lappend problems "$unit.sram\[$index\] is missing"
    continue
  }
  set inst [dict get $macros "$unit $index"]
  set box [$inst getBBox]
  set name "$unit.sram\[$index\]"
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend problems "$name is off the site grid"
  }
  set pin_edge [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
  if {($pin_edge - [$core yMin]) % $row_height} {
    lappend problems "pin edge of $name is off the row grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
}
set names [dict keys $macros]
foreach first $names {
  foreach second $names {
    if {$first < $second} {
      set a [[dict get $macros $first] getBBox]
      set b [[dict get $macros $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "$first and $second overlap"
      }
    }
  }
}
judge macros $problems

# MACROS AGAINST THE START
# An ECO leaves every macro where the signed-off layout has it. START_DEF
# names that layout, whose components are read as text.
proc start_macros {def_file master} {
  set handle [open $def_file r]
  set text [read $handle]
  close $handle
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "$def_file has no COMPONENTS section"
  }
  set found [dict create]
  foreach entry [split [string range $text $first $last] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> name cell status x y orient]
        && $cell eq $master} {
      dict set found [string map {\\ {}} $name] [list $x $y $orient]
    }
  }
  return $found
}

if {[info exists ::env(START_DEF)]} {
  set problems {}
  set start [start_macros $::env(START_DEF) $sram_master]
  if {[dict size $start] != 10} {
    lappend problems "the start holds [dict size $start] macros, not 10"
  }
  set orient_names {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    if {![dict exists $start $name]} {
      lappend problems "$name is not in the start"
      continue
    }
    lassign [dict get $start $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      lappend problems [format "%s is at (%.2f %.2f) um, the start has it at (%.2f %.2f)" \
                          $name [um $now_x] [um $now_y] [um $x] [um $y]]
    }
    if {[dict get $orient_names $orient] ne [$inst getOrient]} {
      lappend problems "$name is [$inst getOrient], the start has [dict get $orient_names $orient]"
    }
  }
  puts "Macros compared with $::env(START_DEF): [dict size $start]"
  judge macros-against-start $problems
}

# MACRO ARRANGEMENT
proc box_of {unit index} {
  if {![dict exists $::macros "$unit $index"]} {
    return ""
  }
  return [[dict get $::macros "$unit $index"] getBBox]
}
set problems {}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set boxes {}
foreach key {{u_buffer 0} {u_buffer 1} {u_buffer 2} {u_buffer 3} {u_buffer 4} {u_buffer 5}
             {u_buffer 6} {u_buffer 7} {u_map 0} {u_map 1}} {
  lappend boxes [box_of {*}$key]
}
if {"" in $boxes} {
  lappend problems "arrangement not judged: macros are missing"
} else {
  lassign $boxes s0 s1 s2 s3 s4 s5 s6 s7 e0 e1
  foreach top [list $s0 $s1 $s2] {
    if {[$top yMin] != [$s0 yMin] || [$top yMin] < $middle_y} {
      lappend problems "top row is not one row in the upper half"
    }
  }
  foreach bottom [list $s3 $s4 $s5] {
    if {[$bottom yMin] != [$s3 yMin] || [$bottom yMax] > $middle_y} {
      lappend problems "bottom row is not one row in the lower half"
    }
  }
  if {!([$s0 xMax] <= [$s1 xMin] && [$s1 xMax] <= [$s2 xMin])
      || !([$s3 xMax] <= [$s4 xMin] && [$s4 xMax] <= [$s5 xMin])} {
    lappend problems "rows are not ordered west to east"
  }
  set north_gap [um [expr {[$s2 xMin] - [$s1 xMax]}]]
  if {$north_gap < 60} {
    lappend problems [format "north gap between sram\[1\] and sram\[2\] is %.1f um" $north_gap]
  }
  foreach {upper lower side} [list $s6 $s7 west $e0 $e1 east] {
    if {[$upper xMin] != [$lower xMin]} {
      lappend problems "$side pair is not stacked"
    }
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {$channel < 100} {
      lappend problems [format "$side register channel is %.1f um" $channel]
    }
    if {[$lower yMin] < [$s3 yMax] || [$upper yMax] > [$s0 yMin]} {
      lappend problems "$side pair is not between the rows"
    }
  }
  if {[$s6 xMax] > $middle_x || [$e0 xMin] < $middle_x} {
    lappend problems "middle pairs are not west and east of the centre"
  }
}
judge arrangement $problems

# KEEP-OUTS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {key macro} $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
        && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      lappend problems "[plain_name $inst] lies in the halo of $key"
    }
  }
}
judge keep-outs $problems

# MACRO REGISTERS
# Read data is registered within 30 um of its pin, and the request registers
# sit in the rows behind them, within 60 um.
set problems {}
set registers 0
dict for {key macro} $macros {
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $macro || [[$iterm getMTerm] getName] ni {D Q}} {
        continue
      }
      incr registers
      set a [$pin getBBox]
      set b [$iterm getBBox]
      set distance [um [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
      set limit [expr {[$pin isOutputSignal] ? 30.0 : 60.0}]
      if {$distance > $limit} {
        lappend problems [format "%s is %.1f um from %s/%s" [plain_name [$iterm getInst]] \
          $distance $key [[$pin getMTerm] getName]]
      }
    }
  }
}
if {$registers == 0} {
  lappend problems "no register meets a macro pin"
}
judge macro-registers $problems

# PINS
set problems {}
set gap_low [expr {[info exists s1] ? [$s1 xMax] : [$core xMin]}]
set gap_high [expr {[info exists s2] ? [$s2 xMin] : [$core xMax]}]
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    sample_* {set side west}
    slot_strobe - result_* {set side east}
    default {set side north}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal3 Metal4 Metal5}} {
      lappend problems "$name is on $layer"
    }
    switch $side {
      west {set placed [expr {[$box xMin] == [$die xMin]}]}
      east {set placed [expr {[$box xMax] == [$die xMax]}]}
      north {
        set placed [expr {[$box yMax] == [$die yMax]
          && [$box xMin] >= $gap_low && [$box xMax] <= $gap_high}]
      }
    }
    if {!$placed} {
      lappend problems "$name is not on the $side edge[expr {$side eq "north" ? " in the gap" : ""}]"
    }
  }
}
judge pins $problems

# ROUTING LAYERS AND GRID
# The grid is Metal1 rails, Metal5 straps and TopMetal1 straps, and every
# Metal4 supply pin of an SRAM meets a Metal5 strap of its net.
proc placed_box {inst box} {
  set origin [$inst getLocation]
  set height [[$inst getMaster] getHeight]
  lassign $origin x y
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]}
    MX {return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]}
  }
  return {}
}

set problems {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal1 Metal5 TopMetal1}} {
        lappend problems "supply wire of [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    lappend problems "no $supply net"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {key macro} $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "Metal4"} {
            continue
          }
          lassign [placed_box $macro $box] x0 y0 x1 y1
          set crossed 0
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set crossed 1
              break
            }
          }
          if {!$crossed} {
            lappend problems [format "%s %s pin at x %.2f um meets no Metal5 strap" $key \
              [[$iterm getMTerm] getName] [um $x0]]
          }
        }
      }
    }
  }
}
judge layers-and-grid $problems

# SCAN CHAINS
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set plain_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set chain_clocks {clk clk clk clk clk clk clk ring_clk}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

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

# Follows a pin back through repeaters and clock gates to its port, and
# returns the port and the nearest clock gate.
proc source_of {iterm} {
  set gate ""
  while {[$iterm getNet] ne "NULL"} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [list [plain_name $driver] $gate]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {$gate eq ""} {
        set gate [plain_name $inst]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set iterm $pin
        }
      }
    } else {
      break
    }
  }
  return [list "" $gate]
}

# Follows an output through repeaters to the scan inputs and scan outputs
# that it reaches.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [plain_name $bterm]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

# Follows a reset pin back through repeaters and logic to the registers and
# ports behind it. An empty result means the cone was too large to follow.
proc reset_sources {iterm} {
  set registers {}
  set ports {}
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 500} {
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[string match "*dbBTerm*" $driver]} {
      lappend ports [plain_name $driver]
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend registers $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend pending [$pin getNet]
      }
    }
  }
  return [list $registers $ports]
}

proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[plain_name $bterm] eq $name} {
      return $bterm
    }
  }
  return NULL
}

# USED SPARES
# A spare that a metal-only change puts into the design keeps its spare_ name.
# USED_SPARES names the list of those spares (instance, cell and signal a
# line), and the scan checks below take its flops as design flops.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set problems {}
  if {[catch {open $::env(USED_SPARES) r} handle]} {
    lappend problems "cannot read $::env(USED_SPARES)"
  } else {
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
        continue
      }
      if {[llength $fields] < 3} {
        lappend problems "unparsed line: $line"
        continue
      }
      lassign $fields name cell
      set inst [$block findInst $name]
      if {![string match spare_* $name]} {
        lappend problems "$name is no spare"
      } elseif {$inst eq "NULL"} {
        lappend problems "$name is not in the layout"
      } elseif {[[$inst getMaster] getName] ne $cell} {
        lappend problems "$name is a [[$inst getMaster] getName], not $cell"
      } else {
        dict set used_spares $name $inst
      }
    }
    close $handle
  }
  puts "Used spares listed in $::env(USED_SPARES): [dict size $used_spares]"
  judge used-spares $problems
}

set problems {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $plain_masters} {
    lappend problems "[plain_name $inst] is no scan flop"
  } elseif {$master in $scan_masters && [string match spare_* [plain_name $inst]]
            && ![dict exists $used_spares [plain_name $inst]]} {
    # Free spare flops keep their scan pins on ties and stay off the chains.
    # A free spare on a chain shows as one flop too many below.
    incr spare_flops
  } elseif {$master in $scan_masters} {
    incr scan_flops
    lassign [source_of [$inst findITerm SCE]] enable
    if {$enable ne "scan_en"} {
      lappend problems "scan enable of [plain_name $inst] comes from '$enable'"
    }
  }
}

set on_chains 0
set lengths {}
set chained [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  set scan_in [find_port "scan_in\[$index\]"]
  set scan_out [find_port "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "chain $index has no ports"
    continue
  }
  set chain {}
  set visited [dict create]
  set loads [scan_loads [$scan_in getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $index forks or breaks after [llength $chain] flops at [lmap load $loads {plain_name $load}]"
      break
    }
    set next [lindex $loads 0]
    if {$next eq $scan_out} {
      break
    }
    if {[string match "*dbBTerm*" $next] || [dict exists $visited $next]} {
      lappend problems "chain $index runs into [plain_name $next]"
      break
    }
    dict set visited $next 1
    dict set chained [plain_name $next] $index
    lappend chain $next
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  incr on_chains [llength $chain]
  lappend lengths [llength $chain]
  if {[llength $chain] == 0} {
    continue
  }

  # Clock, end and clock-gate groups
  set runs 0
  set groups [dict create]
  set previous ""
  foreach flop $chain {
    lassign [source_of [$flop findITerm CLK]] root gate
    if {$root ne $clock} {
      lappend problems "chain $index holds [plain_name $flop], clocked from '$root'"
    }
    set group [expr {$gate eq "" ? "free [plain_name $flop]" : $gate}]
    if {$group ne $previous} {
      incr runs
      dict incr groups $group
    }
    set previous $group
  }
  dict for {group count} $groups {
    if {$count > 1} {
      lappend problems "chain $index visits the flops behind $group in $count runs"
    }
  }
  if {[string match "*stage1_q*" [plain_name [lindex $chain end]]]} {
    lappend problems "chain $index ends on synchronizer stage [plain_name [lindex $chain end]]"
  }
  puts "Scan chain $index on $clock: [llength $chain] flops in $runs runs"
}
if {$on_chains != $scan_flops} {
  lappend problems "$on_chains of $scan_flops scan flops are on the chains"
}

# Used spare flops
# The clock of a used flop is checked with its chain. Its reset must come
# from a register of that clock, which rules out a spare tie and the other
# clock's synchronizer.
dict for {name inst} $used_spares {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![dict exists $chained $name]} {
    lappend problems "used spare $name is on no chain"
  }
  lassign [source_of [$inst findITerm CLK]] clock
  set sources [reset_sources [$inst findITerm RESET_B]]
  if {[llength $sources] == 0} {
    lappend problems "reset of used spare $name could not be followed"
    continue
  }
  lassign $sources registers ports
  if {[llength $registers] == 0} {
    lappend problems "reset of used spare $name comes from no register (ports: $ports)"
  }
  foreach register $registers {
    lassign [source_of [$register findITerm CLK]] register_clock
    if {$register_clock ne $clock} {
      lappend problems "reset of used spare $name comes from [plain_name $register] on '$register_clock', not '$clock'"
    }
  }
  puts "Used spare $name: chain [expr {[dict exists $chained $name] ? [dict get $chained $name] : {none}}],\
    clock '$clock', reset from [join [lmap register $registers {plain_name $register}]] [join $ports]"
}
if {$spare_flops > 0} {
  puts "Spare flops off the chains: $spare_flops"
}
set core_lengths [lrange $lengths 0 6]
if {[llength $core_lengths] == 7 && [tcl::mathfunc::max {*}$core_lengths] > 1.02 * [tcl::mathfunc::min {*}$core_lengths]} {
  lappend problems "clk chains are uneven: $core_lengths"
}
judge scan-chains $problems

if {$failed > 0} {
  puts "Floorplan check: $failed checks failed"
  exit 1
}
puts "Floorplan check: passed"
