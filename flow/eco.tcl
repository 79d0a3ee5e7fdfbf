source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START_ODB)

# HOOK
# The ECO ends on the checks of the closure stage, whose hook comes first
# because it may name messages that the stage lets pass.
stage_hook PRE_CLOSE_TCL

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Every instance's master and place in the signed-off database, for the list
# of changed instances at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source [file join [file dirname [info script]] modes.tcl]

# PARASITICS
# The updated kit's extraction rules are nominal, like the first kit's, and
# each corner reads them scaled as sign-off scales them.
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

# Changed cells move in legalizing, and every other cell stays where it was.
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

# The layout is extracted once with the updated rules before any change,
# while every net is whole, and the router follows every change from here on.
remove_fillers
read_eco_parasitics
global_route -start_incremental

# BANNED CELLS
# The updated kit has no delay gates and no drive-16 cells. Each is swapped
# in place for a smaller cell with the same pins: the drive-16 cells for
# their drive-8 twins, the delay gates for a plain buffer, whose missing
# delay the hold repair below makes up. The nets on a swapped cell lose their
# wires, because the pins sit elsewhere in the new cell.
set replacements {
  sg13g2_dlygate4sd1_1 sg13g2_buf_1
  sg13g2_dlygate4sd2_1 sg13g2_buf_1
  sg13g2_dlygate4sd3_1 sg13g2_buf_1
  sg13g2_buf_16 sg13g2_buf_8
  sg13g2_inv_16 sg13g2_inv_8
}
set swapped_nets {}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacements $master]} {
    continue
  }
  $inst swapMaster [$db findMaster [dict get $replacements $master]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend swapped_nets $net
    }
  }
  incr swapped
}
puts "Banned cells: $swapped swapped in place"
set swapped_nets [lsort -unique $swapped_nets]
foreach net $swapped_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# REPAIR
# Slew, setup and hold are repaired against the updated kit's parasitics.
# Only the nets that change are routed again.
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
# The repair before routing sees a new net by its estimate, and routing made
# some of them far heavier (R13: max_cap15424/X estimated at 158 fF when it
# was inserted, 291 fF of 300 fF at sign-off). The extracted wires are
# therefore repaired once more with a margin of their own, and only where this
# changes a cell are the nets routed again.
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
# Fill cells are left out of the list, because they are placed anew round
# the changes.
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
