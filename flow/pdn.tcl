# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 climb straight to the TopMetal1 straps, which are the block's
# supply pins. Metal5 stays free for signals outside the macros.
set strap_width 4.0
set strap_pitch 100.32
set strap_offset 12.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ISLAND STRAPS
# Rows beside the macros form islands narrower than the strap pitch: the side
# columns and the gaps in the macro rows. Where the pattern misses a net in
# such an island, a strap of that net is added 12 um from the other net's, or
# a pair in the middle, so that no rail is left unfed.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]

proc pattern_strap {net low high} {
  set base [expr {$::core_x0 + $::strap_offset + ($net eq "VDD" ? $::strap_pitch / 2.0 : 0.0)}]
  set index [expr {ceil(($low + $::strap_width / 2.0 - $base) / $::strap_pitch - 1e-6)}]
  set centre [expr {$base + $index * $::strap_pitch}]
  if {$centre + $::strap_width / 2.0 <= $high + 1e-6} {
    return $centre
  }
  return ""
}

set islands {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend islands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
foreach island [lsort -unique $islands] {
  lassign $island low high
  set vss [pattern_strap VSS $low $high]
  set vdd [pattern_strap VDD $low $high]
  set added {}
  if {$vss eq "" && $vdd eq ""} {
    set middle [expr {($low + $high) / 2.0}]
    lappend added VSS [expr {$middle - 6.0}] VDD [expr {$middle + 6.0}]
  } elseif {$vdd eq ""} {
    lappend added VDD [expr {$vss + 12.0 + $strap_width / 2.0 <= $high ? $vss + 12.0 : $vss - 12.0}]
  } elseif {$vss eq ""} {
    lappend added VSS [expr {$vdd + 12.0 + $strap_width / 2.0 <= $high ? $vdd + 12.0 : $vdd - 12.0}]
  }
  foreach {net centre} $added {
    if {$centre - $strap_width / 2.0 < $low || $centre + $strap_width / 2.0 > $high} {
      fail_stage [format "row island %.2f to %.2f um is too narrow for its straps" $low $high]
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
      -offset [format %.2f [expr {$centre - $core_x0}]] -number_of_straps 1 -nets $net
    puts [format "Power grid: %s strap at %.2f um for the rows from %.2f to %.2f um" $net $centre $low $high]
  }
}

# SRAM GRID
# Horizontal Metal5 straps cross the macros' upright Metal4 supply pins. The
# pattern is symmetric about the macro's middle, so one grid serves R0 and MX:
# a VDD strap crosses the periphery pins (VDD!) in the 38.8 um band at the pin
# edge, and two more cross the array pins (VDDARRAY!).
define_pdn_grid -name sram -macro -cells $::sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 72.0 -offset 23.67 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
