set design $::env(DESIGN_NAME)
set session $::env(VIEW_CHECK)
set work $::env(CHECK_DIR)
set ports_file [file join $work ports.txt]
set problems {}

proc judge {name problems} {
  foreach problem $problems {
    puts "  $problem"
  }
  if {[llength $problems] > 0} {
    set count [llength $problems]
    puts "View check $name: FAILED, $count [expr {$count == 1 ? "problem" : "problems"}]"
    exit 1
  }
  puts "View check $name: passed"
}

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_CELL_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# The netlist session writes the block's ports, and the abstract and the
# Liberty models are held to them.
proc netlist_ports {} {
  if {![file exists $::ports_file]} {
    puts "View check $::session: FAILED, no port list from the netlist check"
    exit 1
  }
  set handle [open $::ports_file r]
  set ports [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set ports {*}$line
  }
  close $handle
  return $ports
}

proc compare_ports {ports found what} {
  set problems {}
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      lappend problems "port $name has no pin in the $what"
    } elseif {[dict get $found $name] ne $direction} {
      lappend problems "pin $name is [dict get $found $name] in the $what, $direction in the netlist"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} {
      lappend problems "pin $name of the $what is no port of the netlist"
    }
  }
  return $problems
}

# COMPARED PORTS
# A few ports of each interface, the first and last bit of each bus.
set compared_ports {
  {sample_data[0]} {sample_data[31]} sample_valid
  slot_strobe
  {result_data[0]} {result_data[31]} result_valid result_ready
  {ring_in[0]} {ring_in[8]} {ring_out[0]} {ring_out[8]}
}

# A chip team accepts a model within 20 ps of flat timing, under a quarter
# of a percent of the 8.51 ns period.
set tolerance 0.020

# The worst slack of a port's setup or hold paths, with the clock that its
# budget counts from.
proc port_slack {port check} {
  set side [dict get {setup max hold min} $check]
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    return {}
  }
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $side]
    set clock_property startpoint_clock
  } else {
    set ends [find_timing_paths -to $object -path_delay $side]
    set clock_property endpoint_clock
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_name [get_property $end $clock_property]] [get_property $end slack]]
}

if {$session eq "netlist"} {
  # NETLIST
  # Every instance must link to a cell of the kit or the SRAM with its
  # Liberty view, so the netlist is read as a chip reads it.
  file delete $ports_file
  read_kit_lefs
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  if {[catch {link_design $design} message]} {
    judge netlist [list "the netlist does not link ($message)"]
  }
  set block [ord::get_db_block]

  set masters [dict create]
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    if {[$master isBlock]} {
      incr macros
    }
  }
  dict for {name count} $masters {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend problems "$name ($count instances) has no Liberty view"
    }
  }
  set unmodelled 0
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      incr unmodelled
    }
  }
  if {$unmodelled > 0} {
    lappend problems "$unmodelled instances link to no Liberty cell"
  }
  if {$macros != 10} {
    lappend problems "the netlist holds $macros macros, not 10"
  }
  puts "Netlist: [llength [$block getInsts]] instances of [dict size $masters] cells, $macros macros"

  # PORTS
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  if {[dict size $ports] == 0} {
    lappend problems "the netlist has no ports"
  }
  set handle [open $ports_file w]
  foreach name [lsort -dictionary [dict keys $ports]] {
    puts $handle [list $name [dict get $ports $name]]
  }
  close $handle
  puts "Ports: [dict size $ports]"
  judge netlist $problems

} elseif {$session eq "abstract"} {
  # ABSTRACT
  # The abstract is read on top of the kit's technology, cells and SRAM, as
  # the chip's floorplan and router read it.
  set ports [netlist_ports]
  read_kit_lefs
  read_lef $::env(CHECK_LEF)
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]

  set found {}
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $design]
    if {$master ne "NULL"} {
      lappend found $master
    }
  }
  if {[llength $found] != 1} {
    judge abstract [list "the LEF files hold [llength $found] macros named $design"]
  }
  set master [lindex $found 0]
  if {[$master getType] ne "BLOCK"} {
    lappend problems "$design is of class [$master getType], not BLOCK"
  }

  # OUTLINE
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set width [expr {round(($die_x1 - $die_x0) * $unit)}]
  set height [expr {round(($die_y1 - $die_y0) * $unit)}]
  lassign [$master getOrigin] origin_x origin_y
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend problems [format "size %.3f x %.3f um, the die is %.3f x %.3f um" \
                        [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}] \
                        [expr {$width / double($unit)}] [expr {$height / double($unit)}]]
  }
  if {$origin_x != 0 || $origin_y != 0} {
    lappend problems "origin at ($origin_x $origin_y), not at the lower left corner"
  }
  puts [format "Outline: %.2f x %.2f um" [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]

  # LAYERS
  # TopMetal1 is the block's top layer, and every layer above it belongs to
  # the chip.
  set top_layer [$tech findLayer TopMetal1]
  set routing_layers {}
  set chip_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getNumber] > [$top_layer getNumber]} {
      lappend chip_layers [$layer getName]
    } elseif {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }

  # SIGNAL PINS
  # Each port group with the edge and layer that the floorplan gives it.
  set pin_rules {
    west  Metal3 {sample_data* sample_valid}
    east  Metal3 {slot_strobe result_data* result_valid result_ready}
    north Metal4 {clk ring_clk rst_n ring_in* ring_out* scan_en scan_in* scan_out* test_mode}
  }
  set pins [dict create]
  set edges [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]

    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
      lappend problems "pin $name has [llength $boxes] shapes, not one"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    set rule {}
    foreach {edge rule_layer patterns} $pin_rules {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set rule [list $edge $rule_layer]
        }
      }
    }
    if {$rule eq {}} {
      lappend problems "pin $name belongs to no interface"
      continue
    }
    lassign $rule edge rule_layer
    switch $edge {
      west {
        set on_edge [expr {$x0 == 0}]
      }
      east {
        set on_edge [expr {$x1 == $width}]
      }
      north {
        set on_edge [expr {$y1 == $height}]
      }
    }
    if {!$on_edge} {
      lappend problems [format "pin %s at (%.2f %.2f %.2f %.2f) is not on the %s edge" $name \
                          [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] \
                          [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}] $edge]
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      lappend problems "pin $name reaches outside the outline"
    }
    if {$layer ne $rule_layer} {
      lappend problems "pin $name is on $layer, not on $rule_layer"
    }
    dict incr edges "$edge $layer"
  }
  lappend problems {*}[compare_ports $ports $pins abstract]
  dict for {key count} $edges {
    puts "Pins: $count on the $key"
  }

  # SUPPLY PINS
  # Each supply pin is a set of TopMetal1 straps over the whole core height,
  # which the chip crosses on TopMetal2.
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_bottom [expr {round($core_y0 * $unit)}]
  set core_top [expr {round($core_y1 * $unit)}]
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
      lappend problems "no supply pin $net"
      continue
    }
    if {[$mterm getSigType] ne $use} {
      lappend problems "$net is of use [$mterm getSigType], not $use"
    }
    set straps 0
    set strays [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "TopMetal1"} {
          dict incr strays $layer
        } elseif {[$box yMin] > $core_bottom || [$box yMax] < $core_top || [$box getDX] >= [$box getDY]} {
          lappend problems [format "%s has a TopMetal1 shape at x %.2f um that is no strap over the core" \
                              $net [expr {[$box xMin] / double($unit)}]]
        } else {
          incr straps
        }
      }
    }
    dict for {layer count} $strays {
      lappend problems "$net has $count shapes on $layer"
    }
    if {$straps == 0} {
      lappend problems "$net has no TopMetal1 strap"
    }
    puts "Supply: $net on $straps TopMetal1 straps"
  }

  # OBSTRUCTIONS
  # Every layer up to TopMetal1 must be closed over the whole outline, so
  # that the chip reaches the block only at its pins.
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  proc covers {boxes width height} {
    set xs [list 0 $width]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
    }
    set xs [lsort -integer -unique $xs]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      set spans {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} {
          lappend spans [list $y0 $y1]
        }
      }
      set reach 0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {$y0 > $reach} {
          return 0
        }
        set reach [expr {max($reach, $y1)}]
      }
      if {$reach < $height} {
        return 0
      }
    }
    return 1
  }

  foreach layer $routing_layers {
    if {![dict exists $obstructions $layer]} {
      lappend problems "no obstruction on $layer"
    } elseif {![covers [dict get $obstructions $layer] $width $height]} {
      lappend problems "the obstructions on $layer leave part of the outline open"
    }
  }
  puts "Obstructions: [lsort [dict keys $obstructions]]"

  # CHIP LAYERS
  # Nothing of the block may stand on TopMetal2 or anything above
  # TopMetal1, neither a pin nor an obstruction.
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $chip_layers} {
          lappend problems "pin [$mterm getName] has a shape on $layer"
        }
      }
    }
  }
  foreach layer [dict keys $obstructions] {
    if {$layer in $chip_layers} {
      lappend problems "obstruction on $layer, which belongs to the chip"
    }
  }
  judge abstract $problems

} elseif {$session eq "flat"} {
  # FLAT TIMING
  # The netlist with its SPEF and the block's own constraints at one corner,
  # as the sign-off timing reads the layout.
  set corner $::env(VIEW_CORNER)
  set figures_file [file join $work flat_$corner.txt]
  file delete $figures_file
  read_kit_lefs
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # REFERENCE ARRIVALS
  # The port budgets count from the clock pin of one register near the mean
  # arrival, its late arrival on setup paths and its early one on hold paths.
  set handle [open $figures_file w]
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      lappend problems "$clock has no reference register"
      continue
    }
    set pin [lindex $words $index+1]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      lappend problems "no rising $clock arrival at [get_full_name $pin]"
      continue
    }
    puts $handle [list reference $clock $early $late]
    puts [format "Reference %s: %s, early %.4f ns, late %.4f ns, mean of the registers %.4f ns" \
            $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
  }

  foreach port $compared_ports {
    foreach check {setup hold} {
      set slack [port_slack $port $check]
      if {$slack eq {}} {
        lappend problems "$port has no timed $check path"
        continue
      }
      puts $handle [list slack $port $check {*}$slack]
      puts [format "%-16s %-5s %-8s %8.4f" $port $check {*}$slack]
    }
  }
  close $handle
  judge flat_$corner $problems

} elseif {$session eq "liberty"} {
  # TIMING MODEL
  # The model is read by the timer and placed in a small top whose ports
  # carry the block's own names, so that the block's constraints apply to it
  # unchanged: clocks, budgets, drivers, loads and derates.
  set corner $::env(VIEW_CORNER)
  set ports [netlist_ports]
  set figures_file [file join $work flat_$corner.txt]
  if {![file exists $figures_file]} {
    judge liberty_$corner [list "no flat timing at $corner"]
  }

  # The kit's cells give the constraints' input driver.
  read_liberty $::env(CHECK_CELL_LIB)
  read_liberty $::env(CHECK_LIB)
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    judge liberty_$corner [list "$::env(CHECK_LIB) holds no single cell $design"]
  }

  # PINS
  set pins [dict create]
  set names {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] $direction
        regexp {\[(\d+)\]$} [get_name $member] -> bit
        lappend bits $bit
      }
      $members finish
      set bits [lsort -integer $bits]
      lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      dict set pins $name $direction
      lappend declarations "  $direction $name;"
    }
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  lappend problems {*}[compare_ports $ports $pins "Liberty model"]

  # The top links with the abstract, and the timer crashes where the model
  # lacks one of its pins, so a model with other pins is judged on them alone.
  if {[llength $problems] > 0} {
    judge liberty_$corner $problems
  }

  # TOP
  # OpenROAD links an instance only with a LEF master, so the top also reads
  # the technology and the abstract.
  set top_file [file join $work top_$corner.v]
  set handle [open $top_file w]
  puts $handle "module view_top ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $design u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_verilog $top_file
  link_design view_top
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # FLAT FIGURES
  set handle [open $figures_file r]
  set reference [dict create]
  set flat [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    switch [lindex $line 0] {
      reference {
        lassign $line - clock early late
        dict set reference $clock [dict create hold $early setup $late]
      }
      slack {
        lassign $line - port check clock slack
        dict set flat "$port $check" [list $clock $slack]
      }
    }
  }
  close $handle

  # COMPARISON
  # The top's clock reaches the block pin with no delay, whereas the budgets
  # count from the reference register inside the block. Its arrival is added
  # to the chip's launch and capture, which moves setup slack down at an input
  # and up at an output by that arrival, and hold slack the other way.
  puts [format "%-16s %-6s %-5s %10s %10s %10s %10s" port corner check "Liberty" flat "diff ps" "tol ps"]
  set compared 0
  set worst 0.0
  foreach port $compared_ports {
    foreach check {setup hold} {
      if {![dict exists $flat "$port $check"]} {
        lappend problems "no flat $check slack for $port"
        continue
      }
      lassign [dict get $flat "$port $check"] flat_clock flat_slack
      set top [port_slack $port $check]
      if {$top eq {}} {
        lappend problems "$port has no timed $check arc in the model"
        continue
      }
      lassign $top clock slack
      if {$clock ne $flat_clock} {
        lappend problems "$port $check is timed on $clock in the model and on $flat_clock flat"
        continue
      }
      if {![dict exists $reference $clock]} {
        lappend problems "no reference arrival of $clock at $corner"
        continue
      }
      set arrival [dict get $reference $clock $check]
      set direction [get_property [get_ports $port] direction]
      set sign [dict get {input,setup -1 input,hold 1 output,setup 1 output,hold -1} $direction,$check]
      set model_slack [expr {$slack + $sign * $arrival}]
      set difference [expr {$model_slack - $flat_slack}]
      set worst [expr {max($worst, abs($difference))}]
      incr compared
      set verdict ""
      if {abs($difference) > $tolerance} {
        set verdict "  beyond the tolerance"
        lappend problems [format "%s %s at %s: %.4f ns in the model, %.4f ns flat" $port $check $corner $model_slack $flat_slack]
      }
      puts [format "%-16s %-6s %-5s %10.4f %10.4f %10.1f %10.0f%s" $port $corner $check $model_slack $flat_slack \
              [expr {$difference * 1000}] [expr {$tolerance * 1000}] $verdict]
    }
  }
  puts [format "Compared: %d arcs at %s, worst difference %.1f ps" $compared $corner [expr {$worst * 1000}]]
  judge liberty_$corner $problems

} else {
  puts "View check: unknown session $session"
  exit 1
}
