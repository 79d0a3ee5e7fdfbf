source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO3_START_ODB)
stage_hook PRE_CLOSE_TCL
stage_hook PRE_ECO3_TCL

set block [ord::get_db_block]

# DONT TOUCH
# Release 1.2 marked the spares and their nets, which bars any change of
# their pins. The marks are lifted for the change and set again after it.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CONNECTIONS
# Each line of the list moves one pin onto a net. A net that the design
# lacks is made, and must then start with eco3_.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

set connections {}
set list_file [open $::env(ECO3_CONNECTIONS) r]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "signal"} {
    continue
  }
  if {[llength $line] != 3} {
    fail_stage "unparsed connection: $line"
  }
  lassign $line inst_name pin net_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    fail_stage "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail_stage "$inst_name has no pin $pin"
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL" && ![string match eco3_* $net_name]} {
    fail_stage "no net $net_name, and new nets start with eco3_"
  }
  lappend connections [list $inst $iterm $net_name]
}
close $list_file
puts "Connections: [llength $connections]"

# Clock nets that gain or lose a pin are routed again. Every other clock
# net of release 1.2 is held.
set touched [dict create]
foreach connection $connections {
  lassign $connection inst iterm net_name
  foreach net [list [$iterm getNet] [find_object Net $net_name]] {
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}

# HELD CLOCK WIRES
# As in release 1.2, every clock net becomes special wiring, which the
# router keeps out of and never changes, and its original wiring is spliced
# back into the written layout.
set held_list [open $::env(RESULTS_DIR)/held_nets.txt w]
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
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

# PIN ACCESS
# The spare pins have never been routed and may lie under signal or held
# clock wiring. Every pin of the list, and every pin of the bank and of the
# clusters named in ECO3_ACCESS_GROUPS, is reported with its access points,
# and a listed pin without one stops the stage.
# The router gives access points only to connected pins, so every open
# output of those spares and of the listed cells gets a net of its own for
# the probe.
set listed [dict create]
foreach connection $connections {
  dict set listed [plain_name [lindex $connection 0]] 1
}
set probes {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {!([string match spare_* $name] && [lindex [split $name _] 1] in $::env(ECO3_ACCESS_GROUPS))
      && ![dict exists $listed $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      set probe [odb::dbNet_create $block eco3_probe_[llength $probes]]
      $iterm connect $probe
      lappend probes $probe
    }
  }
}
pin_access
set report [open $::env(REPORTS_DIR)/eco3_pin_access.rpt w]
puts $report "instance pin access_points"
set reported [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set group [lindex [split $name _] 1]
  if {![string match spare_* $name] || $group ni $::env(ECO3_ACCESS_GROUPS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    puts $report "$name $pin [llength [$iterm getAccessPoints]]"
    dict set reported $name/$pin 1
  }
}

# The router finds access points for each kind of cell, not for each
# placed cell. A listed pin's own points are therefore also counted free of
# the held clock wires on Metal1 and Metal2 over that cell, which the router
# can neither move nor cross there.
proc held_boxes {inst} {
  set box [$inst getBBox]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} {
      continue
    }
    foreach special [$net getSWires] {
      foreach wire [$special getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$wire getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2} || [$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]
            || [$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} {
          continue
        }
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

puts $report ""
puts $report "listed_instance pin access_points free_of_held_wires"
set blocked {}
set held_near [dict create]
foreach connection $connections {
  lassign $connection inst iterm net_name
  set name [plain_name $inst]
  if {![dict exists $held_near $name]} {
    dict set held_near $name [held_boxes $inst]
  }
  set transform [$inst getTransform]
  set free 0
  set points [$iterm getAccessPoints]
  foreach point $points {
    set location [odb::Point {*}[$point getPoint]]
    $transform apply $location
    set x [$location getX]
    set y [$location getY]
    set covered 0
    foreach box [dict get $held_near $name] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr free
    }
  }
  set key $name/[[$iterm getMTerm] getName]
  puts $report "[string map {/ { }} $key] [llength $points] $free"
  if {$free == 0} {
    lappend blocked $key
  }
}
close $report
foreach probe $probes {
  odb::dbNet_destroy $probe
}
if {[llength $blocked] > 0} {
  fail_stage "pins without access: $blocked"
}
puts "Pin access: every listed pin has an access point"
if {[info exists ::env(ECO3_ACCESS_ONLY)]} {
  exit 0
}

# LAYERS
# As in the route stage. The database read from DEF lost the settings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental

# RECONNECTION
# A spare input leaves its tie, a spare output drives its net and an
# existing input moves. A tie whose loads all leave stays placed, unused.
foreach connection $connections {
  lassign $connection inst iterm net_name
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set touched $net_name $net
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Nets with changed pins: $rerouted"

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ROUTING
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
detailed_route -output_drc $::env(REPORTS_DIR)/eco3_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco3_antennas.rpt

# CHANGED INSTANCES
# A metal-only change keeps every cell, fill too, with its master, place
# and orientation.
set changes 0
dict for {name state} $start_cells {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    puts "removed: $name"
    incr changes
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    puts "changed: $name"
    incr changes
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts "Changed instances: $changes of [dict size $start_cells], $added added"
if {$changes + $added > 0} {
  fail_stage "a metal-only change must keep every cell"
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
write_def $::env(RESULTS_DIR)/6_1_eco3.def
