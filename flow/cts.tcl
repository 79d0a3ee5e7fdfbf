source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb

# HOOK
# The stage's hook comes first, because it may name messages that the
# stage lets pass.
stage_hook PRE_CTS_TCL

read_constraints

set block [ord::get_db_block]

# MACRO REGISTERS
# The registers on the SRAM pins keep the places that placement gave them,
# read data within 30 um of its pin. Repair and legalizing would otherwise
# move them to make room for new cells.
set macro_registers 0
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
      set register [$iterm getInst]
      if {$register ne $macro && [[$iterm getMTerm] getName] in {D Q}} {
        $register setPlacementStatus FIRM
        incr macro_registers
      }
    }
  }
}
puts "Macro registers: $macro_registers held in place"

# PORT REGISTERS
# The registers and clock gates at the east and west ports are held at their
# pins the same way. The tree builder otherwise pulled the result port's
# skid clock gate 128 um toward its registers, 155 um from its pin.
set port_registers 0
foreach port [get_ports {sample_* slot_strobe result_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] > 0} {
      [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
      incr port_registers
    }
  }
}
puts "Port registers: $port_registers held in place"

# SRAM CLOCK PINS
# The macros' clock pins leave the clock net while the register tree is
# built, and hang on a short branch of their own afterwards. The tree builder
# would otherwise balance them against the registers, and the SRAMs need
# their clock well ahead of the registers that launch into them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "SRAM clock pins: [llength $sram_clock_pins] taken off the tree"

# REGISTER TREES
# The kit's Liberty allows a fanout of 8, on clock nets too. The list leaves
# out the drive-16 cells, which a later kit update removes. A leaf cluster
# spans at most 50 um, because a wider one behind a clock gate in
# cancellation left one register pin at 165 ps of slew at typical, against
# the limit of 150.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cluster_diameter 50
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  set clock_buffers $::env(CTS_BUF_LIST)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  set cluster_diameter $::env(CTS_CLUSTER_DIAMETER)
}
estimate_parasitics -placement
set skew_limit {}
if {[info exists ::env(CTS_MAX_SKEW)] && $::env(CTS_MAX_SKEW) ne ""} {
  set skew_limit [list -max_skew $::env(CTS_MAX_SKEW)]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_8 \
  -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_diameter -apply_ndr none {*}$skew_limit
report_cts

# SMALL TREES
# A small tree, such as that of a clock gate with ten registers or fewer,
# may be left unbuilt. A clock net over the fanout limit is split over
# buffers of eight loads each, and a clock port that still drives registers
# directly gets a buffer of its own.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [format "%s/%s" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc buffer_name {net} {
  return [regsub -all {[^A-Za-z0-9_]} [plain_name $net] _]_split
}

foreach net [$block getNets] {
  set loads [load_pins $net]
  if {[$net getSigType] ne "CLOCK" || [llength $loads] <= 8} {
    continue
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lrange $loads $first [expr {$first + 7}]]] \
      -buffer_name [buffer_name $net] -net_name [buffer_name $net]
  }
  puts "Clock net [plain_name $net]: [llength $loads] loads split over buffers"
}

foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach pin [load_pins $net] {
    if {[get_property [get_pins $pin] is_clock]} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net $port -buffer_name ${port}_root -net_name ${port}_root
      puts "Clock port $port: registers on the port net, put behind a buffer"
      break
    }
  }
}

# SRAM BRANCH
# The branch starts at the clock port, ahead of the register tree's root. A
# root buffer in the north gap feeds a hub at the core's centre, which feeds
# one buffer in each column of macros, and each macro gets a leaf buffer at
# its clock pin. Four stages and no leg over about 1 mm keep the branch short.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
foreach pin $sram_clock_pins {
  $pin connect $clock_net
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

proc sram_pin_names {pins} {
  return [lmap pin $pins {format "%s/A_CLK" [plain_name [$pin getInst]]}]
}

proc branch_buffer {name master pins x y} {
  return [insert_buffer -buffer_cell $master -load_pins [get_pins [sram_pin_names $pins]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
}

# The root sits below the top row of macros, in line with the port.
set root_y [expr {$core_y1 - 240.0}]
set sram_root [$block findInst [get_full_name \
  [branch_buffer sram_clock_root sg13g2_buf_8 $sram_clock_pins $port_x $root_y]]]
branch_buffer sram_clock_hub sg13g2_buf_8 $sram_clock_pins \
  [expr {($core_x0 + $core_x1) / 2.0}] $centre_y

# Columns of macros, found by the x of their clock pins.
proc pin_x {pin} {
  return [ord::dbu_to_microns [[$pin getBBox] xCenter]]
}

set width [expr {$core_x1 - $core_x0}]
set columns [dict create west {} middle {} east {}]
foreach pin $sram_clock_pins {
  set share [expr {([pin_x $pin] - $core_x0) / $width}]
  set column [expr {$share < 0.33 ? "west" : ($share > 0.67 ? "east" : "middle")}]
  dict lappend columns $column $pin
}
dict for {column pins} $columns {
  if {[llength $pins] == 0} {
    continue
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_x $pin]}]
  }
  branch_buffer sram_clock_$column sg13g2_buf_8 $pins \
    [expr {$sum / [llength $pins]}] $centre_y
}

# Each leaf stands in the rows just past the halo at the pin edge.
set leaf_offset 12.0
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[ord::dbu_to_microns [$box yMin]] - $leaf_offset}]
  } else {
    set y [expr {[ord::dbu_to_microns [$box yMax]] + $leaf_offset}]
  }
  regexp {^(u_[a-z]+)[./]sram\[([0-9]+)\]} [plain_name $macro] -> unit index
  branch_buffer sram_clock_${unit}_$index sg13g2_buf_4 [list $pin] [pin_x $pin] $y
}

# CLOCK ADVANCE
# Each macro's clock must lead the mean clock of the registers that launch
# into it by 1.1 ns at the slow corner and 0.5 ns at the fast one, so that its
# input hold is met by the clock alone. Where the branch is not early enough,
# buffers go in ahead of the register tree's root, one at a time, which
# delays every register alike. The aim keeps 0.2 ns and 0.1 ns in hand for
# routing.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set advance_aim {slow 1.3 fast 0.6}

proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail_stage "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc launching_registers {macro_pin} {
  set cell [get_cells -of_objects $macro_pin]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set owner [get_cells -quiet -of_objects $start]
    if {[llength $owner] > 0 && [get_full_name $owner] ne [get_full_name $cell]
        && [get_property $start is_clock]} {
      lappend registers $start
    }
  }
  return $registers
}

proc clock_advance {macro_pin corner} {
  set registers [launching_registers $macro_pin]
  if {[llength $registers] == 0} {
    fail_stage "no register launches into [get_full_name $macro_pin]"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [rising_arrival $register $corner]}]
  }
  return [expr {$sum / [llength $registers] - [rising_arrival $macro_pin $corner]}]
}

proc shortest_lead {pins} {
  set shortest 1e9
  foreach pin $pins {
    dict for {corner aim} $::advance_aim {
      set shortest [expr {min($shortest, [clock_advance $pin $corner] - $aim)}]
    }
  }
  return $shortest
}

set sram_pins [get_pins [sram_pin_names $sram_clock_pins]]
set root_box [[$sram_root findITerm A] getBBox]
set delay_buffers 0
estimate_parasitics -placement
while {[shortest_lead $sram_pins] < 0.0} {
  if {$delay_buffers == 8} {
    fail_stage "the SRAM clock advance stays short after $delay_buffers buffers"
  }
  set tree_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $sram_root} {
      lappend tree_pins [format "%s/%s" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $tree_pins] \
    -location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]] \
    -buffer_name register_tree_delay -net_name register_tree_delay
  incr delay_buffers
  estimate_parasitics -placement
}
puts "Register tree: $delay_buffers buffers ahead of the root"

foreach pin $sram_pins {
  set line [format "Clock advance %-36s" [get_full_name [get_cells -of_objects $pin]]]
  foreach corner {slow fast} {
    append line [format "  %s %.3f ns" $corner [clock_advance $pin $corner]]
  }
  puts $line
}

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

# TREE TIMING
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def
