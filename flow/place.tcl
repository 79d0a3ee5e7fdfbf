source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_constraints

# MACRO PIN NETS
# Each register of a wrapper meets its macro pin directly. Those nets take no
# buffer or delay cell, because hold at the macro inputs comes from the
# early macro clock and every register sits at its pin.
set block [ord::get_db_block]
set pin_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set flop [$iterm getInst]
      if {$flop ne $macro && [$flop getGroup] ne "NULL"
          && [[$iterm getMTerm] getName] in {D Q}} {
        $net setDoNotTouch 1
        lappend pin_registers $pin $flop
      }
    }
  }
}

# CONSTANT NETS
# Timed placement buffers the nets of the tie cells for fanout, which left
# 1,900 buffers and inverters carrying constants to the registers without a
# reset. Those nets are held through placement, and the repair below gives
# them tie cells near their loads instead.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend tie_nets $net
      }
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# The stitching takes the scan inputs off the tie nets, so these are let go
# here. No global placement follows, which would pull the chains' flops
# together and crowd the strips at the macro pins.
foreach net $tie_nets {
  $net setDoNotTouch 0
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# MACRO REGISTERS
# Global placement keeps each wrapper's registers in the strip at its macro,
# but pulls them along it toward their loads. Each one moves back to its
# pin's column, read data in the two rows next to the pins and the request
# registers behind them, and detailed placement legalizes them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {pin flop} $pin_registers {
  set macro [$pin getInst]
  set macro_box [$macro getBBox]
  set depth [expr {[ord::microns_to_dbu $halo_y] + ([$pin isOutputSignal] ? 0 : 2 * $row_height)}]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$macro_box yMin] - $depth - $row_height}]
  } else {
    set y [expr {[$macro_box yMax] + $depth}]
  }
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$flop getMaster] getWidth]) / 2}]
  $flop setLocation $x $y
}
puts "Macro registers: [expr {[llength $pin_registers] / 2}] moved to their pins"

# PORT REGISTERS
# The west sample bus and the east port budgets leave little for wire, and the
# chip sees the same timing in every copy only if each port register stands at
# its pin. Global placement pulls them toward their loads, so each register or
# clock gate that a port reaches directly moves to the core edge beside its
# pin, and detailed placement legalizes it there.
set core_box [$block getCoreArea]
set port_registers 0
foreach port [get_ports {sample_* slot_strobe result_*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set width [[$inst getMaster] getWidth]
    if {$pin_x < [$core_box xCenter]} {
      set x [expr {[$core_box xMin] + [ord::microns_to_dbu 5.0]}]
    } else {
      set x [expr {[$core_box xMax] - [ord::microns_to_dbu 5.0] - $width}]
    }
    set y [expr {max([$core_box yMin], min($pin_y, [$core_box yMax] - $row_height))}]
    $inst setLocation $x $y
    incr port_registers
  }

  # A buffer that timed placement left on the port's own net would stay where
  # the register was, so every cell on that net moves beside the pin too.
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    if {$pin_x < [$core_box xCenter]} {
      set x [expr {[$core_box xMin] + [ord::microns_to_dbu 5.0]}]
    } else {
      set x [expr {[$core_box xMax] - [ord::microns_to_dbu 5.0] - $width}]
    }
    $inst setLocation $x [expr {max([$core_box yMin], min($pin_y, [$core_box yMax] - $row_height))}]
  }
}
puts "Port registers: $port_registers moved to their pins"

# The macro registers are legalized first and held while the tie cells and
# buffers of the repair are legalized round them, so that these never push
# a register away from its pin.
detailed_placement
foreach {pin flop} $pin_registers {
  $flop setPlacementStatus FIRM
}

source [file join [file dirname [info script]] reset_tree.tcl]

# FAR SCAN LINKS
# A request register's net also carries a scan link to the next flop of its
# chain. A link that runs more than 50 um gets a buffer of its own beside the
# register, so that the request net stays short and the repair below buffers
# the link alone. Without it, a buffer that the repair put ahead of an SRAM pin
# drove the far link as well and left the pin over its slew limit.
set far_links 0
foreach {pin flop} $pin_registers {
  if {![$pin isInputSignal]} {
    continue
  }
  set net [$pin getNet]
  lassign [$flop getLocation] flop_x flop_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SCD"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $flop_x) + abs($y - $flop_y) <= [ord::microns_to_dbu 50.0]} {
      continue
    }
    set load [plain_name [$iterm getInst]]
    set name [regsub -all {[^A-Za-z0-9_]} $load _]_scan_far
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $load/SCD] \
      -location [list [ord::dbu_to_microns $flop_x] [ord::dbu_to_microns $flop_y]] -buffer_name $name -net_name $name
    $net setDoNotTouch 1
    incr far_links
  }
}
puts "Far scan links split off SRAM request nets: $far_links"

# REPAIR
# The functional constraints hold scan_en and scan_in low, which keeps repair
# and port buffering off their nets. They are let go for the repair so that
# scan_en gets a buffer tree of its own and every scan input a port buffer. The
# request nets are opened for the repair too, since a mask register of the
# derivative drives 32 SRAM pins, and held again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in]
foreach {pin flop} $pin_registers {
  if {[$pin isInputSignal]} {
    [$pin getNet] setDoNotTouch 0
  }
}
buffer_ports -inputs -outputs
repair_design
foreach {pin flop} $pin_registers {
  [$pin getNet] setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
foreach {pin flop} $pin_registers {
  $flop setPlacementStatus PLACED
}

# CHECKS
check_constraints 3_place
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -digits 3

stage_hook POST_DETAIL_PLACE_TCL
write_stage 3_place

