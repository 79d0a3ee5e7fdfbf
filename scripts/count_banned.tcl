# LAYOUT
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# COUNT
# The kit update removes these cells, so each instance costs its ECO changes.
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set drive16_masters {sg13g2_buf_16 sg13g2_inv_16}
set counts [dict create]
foreach master [concat $delay_masters $drive16_masters] {
  dict set counts $master 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $counts $master]} {
    dict incr counts $master
  }
}

set delay_gates 0
foreach master $delay_masters {
  incr delay_gates [dict get $counts $master]
}
set drive16_cells 0
foreach master $drive16_masters {
  incr drive16_cells [dict get $counts $master]
}
dict for {master count} $counts {
  puts [format "%-22s %6d" $master $count]
}
puts "banned_delay_gates $delay_gates"
puts "banned_drive16_cells $drive16_cells"

# LIMITS
# The first close may hold at most 300 delay gates and 150 drive-16 cells.
# The ECO's layout is judged with BANNED_LIMITS set to "0 0".
set limits [expr {[info exists ::env(BANNED_LIMITS)] ? $::env(BANNED_LIMITS) : {300 150}}]
lassign $limits delay_limit drive16_limit
if {$delay_gates > $delay_limit || $drive16_cells > $drive16_limit} {
  puts "Banned cells: over the limits of $delay_limit delay gates and $drive16_limit drive-16 cells"
  exit 1
}
