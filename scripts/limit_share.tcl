# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# NETLIST AND PARASITICS
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The functional constraints hold scan_en, test_mode and scan_in at 0, which
# leaves the scan nets without a slew. The constants are lifted, so every
# pin is measured in the worst of both modes.
unset_case_analysis [get_ports {scan_en test_mode scan_in}]

read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# A driver without parasitics would be judged on its pin loads alone. An
# output that drives no net, such as a spare cell's, has nothing to annotate.
close [file tempfile annotation_file]
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file r]
set annotation [read $stream]
close $stream
file delete $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "ERROR: the parasitic annotation report could not be read"
  exit 1
}
set unannotated 0
set unconnected 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} {
    incr unconnected
  } else {
    incr unannotated
  }
}
if {$unannotated + $unconnected != $listed} {
  puts "ERROR: $listed unannotated drivers reported, [expr {$unannotated + $unconnected}] read"
  exit 1
}
puts "Drivers without parasitics: $unannotated on nets, $unconnected driving no net, $partial only partly annotated"
if {$unannotated > 0 || $partial > 0} {
  puts "ERROR: $unannotated drivers without parasitics and $partial only partly annotated"
  exit 1
}
set_cmd_units -capacitance fF -time ns

# SHARES
# Each pin's worst value against its own limit, the lower of its Liberty
# limit and any limit of the constraints. The report lists every pin with a
# limit, passing or not, and the share is taken from its limit and value.
proc read_shares {check corner} {
  with_output_to_variable text [list report_check_types -$check -scenes $corner -max_count 10000000 -digits 6 -no_line_splits]
  set shares {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((MET|VIOLATED)\)$} $line -> pin limit value]} {
      if {$limit <= 0} {
        puts "ERROR: $pin has a $check limit of $limit"
        exit 1
      }
      lappend shares [list $pin [expr {100.0 * $value / $limit}] $value $limit]
    }
  }
  return [lsort -real -decreasing -index 1 $shares]
}

set over 0
set near 0
set summary {}
foreach corner {slow fast} {
  foreach {check label unit} {max_capacitance capacitance fF max_slew slew ns} {
    set shares [read_shares $check $corner]
    if {[llength $shares] == 0} {
      puts "ERROR: no pin with a $label limit at $corner"
      exit 1
    }

    lassign [lindex $shares 0] pin share value limit
    set above 0
    set beyond 0
    foreach entry $shares {
      if {[lindex $entry 1] > 90.0} {
        incr above
      }
      if {[lindex $entry 1] > 100.0} {
        incr beyond
      }
    }
    if {$beyond > 0} {
      puts "ERROR: $beyond pins over their $label limit at $corner"
    }
    incr over $beyond
    incr near $above
    puts [format "%-4s %-11s %7d pins, worst %5.1f%% at %s (%.4g of %.4g %s), %d above 90%%" \
      $corner $label [llength $shares] $share $pin $value $limit $unit $above]
    lappend summary [format "%s %s %.1f%%" $label $corner $share]

    foreach entry [lrange $shares 0 4] {
      puts [format "     %6.1f%%  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}

if {$over > 0} {
  puts "Limit share check: $over pins over their limit"
  exit 1
}
puts "Limit share check: worst [join $summary {, }]; $near pins above 90%"
