source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

# OUTLINE
# Until the outline is frozen it follows from the netlist: cells and macros
# over the utilization, at the aspect ratio. The core origin sits on the site
# and row grids, so rows, tracks and macro edges line up.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set netlist_area [expr {$netlist_area + $width * $height}]
}

if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
} else {
  set target_area [expr {$netlist_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [snap_nearest [expr {sqrt($target_area / $::env(CORE_ASPECT_RATIO))}] $site_width]
  set core_height [snap_nearest [expr {$core_width * $::env(CORE_ASPECT_RATIO)}] $row_height]
  set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
  set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
  set core_area [lmap value [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] {format %.2f $value}]
  set die_area [lmap value [list 0 0 \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]] {format %.2f $value}]
}
lassign $core_area left bottom right top
puts [format "Outline: netlist %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $netlist_area [expr {$right - $left}] [expr {$top - $bottom}] \
  [expr {100.0 * $netlist_area / (($right - $left) * ($top - $bottom))}]]
puts "Outline: DIE_AREA = $die_area"
puts "Outline: CORE_AREA = $core_area"

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

# TRACKS
# The cells are drawn on a 0.48 um by 0.42 um grid on every thin metal.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc find_sram {unit index} {
  set pattern "^${unit}\[./\]sram\\\[${index}\\\]\[./\]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master
        && [regexp $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  fail_stage "no $::sram_master instance for $unit sram $index"
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]

# Macros stand off the core edge by a band of rows, and the top and bottom rows
# keep their pin edge on a row boundary. The top row's first two macros sit
# side by side, so the gap for the north pins opens between the second and third.
set edge_x 10.08
set edge_y 18.90
set pair_spacing 9.60
set column_x0 $edge_x
set column_x1 [snap_up [expr {$edge_x + $macro_width + $pair_spacing}] $site_width]
set column_x2 [snap_down [expr {$core_width - $edge_x - $macro_width}] $site_width]
set north_gap [expr {$column_x2 - $column_x1 - $macro_width}]
if {$north_gap < 60.0} {
  fail_stage [format "north gap %.2f um is under 60 um, so the core is too narrow" $north_gap]
}
set top_y [snap_down [expr {$core_height - $edge_y - $macro_height}] $row_height]
set bottom_pin_y [snap_up [expr {$edge_y + $macro_height}] $row_height]

# The middle pairs face each other across a register channel centred on the
# core. Their outer columns hold capture on the west and the port on the east.
set register_channel 151.20
set side_column 80.64
set pair_pin_y [snap_down [expr {($core_height + $register_channel) / 2.0}] $row_height]
set west_x $side_column
set east_x [snap_down [expr {$core_width - $side_column - $macro_width}] $site_width]

set placements [list \
  u_buffer 0 $column_x0 $top_y R0 \
  u_buffer 1 $column_x1 $top_y R0 \
  u_buffer 2 $column_x2 $top_y R0 \
  u_buffer 3 $column_x0 [expr {$bottom_pin_y - $macro_height}] MX \
  u_buffer 4 $column_x1 [expr {$bottom_pin_y - $macro_height}] MX \
  u_buffer 5 $column_x2 [expr {$bottom_pin_y - $macro_height}] MX \
  u_buffer 6 $west_x $pair_pin_y R0 \
  u_buffer 7 $west_x [expr {$pair_pin_y - $register_channel - $macro_height}] MX \
  u_map 0 $east_x $pair_pin_y R0 \
  u_map 1 $east_x [expr {$pair_pin_y - $register_channel - $macro_height}] MX]

foreach {unit index x y orient} $placements {
  set inst [find_sram $unit $index]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orient -exact
  puts [format "Macro %s.sram\[%d\] %s at %.2f %.2f" $unit $index $orient \
    [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
}
puts [format "Macro channels: north gap %.2f um, register channel %.2f um" $north_gap $register_channel]

# REGISTER STRIPS
# Each wrapper's registers are held to a strip along its macro's pin edge, so
# that read data is registered within 30 um of the pins.
set strip [ord::microns_to_dbu 30.24]
set strips [dict create]
foreach {unit index x y orient} $placements {
  set inst [find_sram $unit $index]
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set strip_y0 [expr {[$box yMin] - $strip}]
    set strip_y1 [$box yMin]
  } else {
    set strip_y0 [$box yMax]
    set strip_y1 [expr {[$box yMax] + $strip}]
  }
  set region [odb::dbRegion_create $block "${unit}_sram_${index}_registers"]
  odb::dbBox_create $region [$box xMin] $strip_y0 [$box xMax] $strip_y1
  dict set strips "$unit $index" [odb::dbGroup_create $region "${unit}_sram_${index}_registers"]
}

set strip_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(u_buffer|u_map)[./]sram\[([0-9]+)\][./]} [plain_name $inst] -> unit index]
      && [dict exists $strips "$unit $index"]} {
    [dict get $strips "$unit $index"] addInst $inst
    incr strip_cells
  }
}
puts "Register strips: $strip_cells cells"

# ROWS AND HALOS
# Two rows stay free along the pin edges for pin access, and the side halo
# closes the slot between the side-by-side macros.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# PINS
set pair_low [expr {$core_y0 + $pair_pin_y - $register_channel - $macro_height}]
set pair_high [expr {$core_y0 + $pair_pin_y + $macro_height}]
set gap_low [expr {$core_x0 + $column_x1 + $macro_width + 10.0}]
set gap_high [expr {$core_x0 + $column_x2 - 10.0}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {sample_data* sample_valid}] \
  -region [format "left:%.2f-%.2f" $pair_low $pair_high]
set_io_pin_constraint -pin_names [port_names {slot_strobe result_*}] \
  -region [format "right:%.2f-%.2f" $pair_low $pair_high]
set_io_pin_constraint -pin_names [port_names {clk ring_clk rst_n ring_in* ring_out* scan_* test_mode}] \
  -region [format "top:%.2f-%.2f" $gap_low $gap_high]
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
  # A level that keeps another layout's pins places each from its list:
  # layer and shape corners in um, one pin a line.
  set placed 0
  set list [open $::env(PIN_PLACES) r]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6 || [llength [get_ports -quiet [lindex $line 0]]] != 1} {
      fail_stage "unread pin place line: $line"
    }
    lassign $line name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
    incr placed
  }
  close $list
  set signal_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    fail_stage "$placed pins placed from $::env(PIN_PLACES), the block has $signal_ports signal ports"
  }
  puts "Pins: $placed placed from $::env(PIN_PLACES)"
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal4
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail_stage "$unconnected supply pins are not connected"
}

stage_hook POST_FLOORPLAN_TCL
write_stage 2_floorplan
