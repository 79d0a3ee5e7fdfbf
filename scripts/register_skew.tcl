source [file join [file dirname [info script]] read_layout.tcl]
read_timing

# ADDED REGISTERS
# The clock arrival at the registers that an ECO adds, against the other
# registers of their unit, at both corners, and the worst setup and hold
# slack on paths into and out of them. The new registers hang on leaves of
# their own, so their mean arrival must stay within the unit's own spread.
set pattern $::env(ADDED_REGISTERS)
set unit $::env(ADDED_UNIT)
set tolerance 0.10

set added {}
set group {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match $pattern $cell]} {
    lappend added $pin
  } elseif {[string match "$unit.*" $cell]} {
    lappend group $pin
  }
}
if {[llength $added] == 0 || [llength $group] == 0} {
  fail_check "[llength $added] registers match $pattern and [llength $group] others lie in $unit"
}

set failed 0
puts [format "%-5s %-8s %6s %8s %8s %8s %8s" corner registers pins least mean most spread]
foreach corner {slow fast} {
  set means {}
  foreach name {added group} {
    set times [lmap pin [set $name] {rising_arrival $pin clk $corner}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $name $mean
    dict set spreads $name [expr {$most - $least}]
    puts [format "%-5s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $corner $name [llength $times] $least $mean $most [expr {$most - $least}]]
  }
  set offset [expr {[dict get $means added] - [dict get $means group]}]
  puts [format "Mean arrival of the added registers at %s: %+.3f ns against the unit's" $corner $offset]
  if {abs($offset) > $tolerance} {
    puts "ERROR: the added registers arrive [format %.3f $offset] ns off the unit's mean, over $tolerance ns"
    incr failed
  }
}

# SLACK
set added_cells [get_cells -of_objects $added]
foreach corner {slow fast} {
  foreach {kind direction} {setup max hold min} {
    set into [get_property [lindex [find_timing_paths -to $added_cells -path_delay $direction -scenes $corner] 0] slack]
    set from [get_property [lindex [find_timing_paths -from $added_cells -path_delay $direction -scenes $corner] 0] slack]
    puts [format "Worst %s slack at %s: %.3f ns into the added registers, %.3f ns from them" $kind $corner $into $from]
    if {$into < 0 || $from < 0} {
      puts "ERROR: negative $kind slack at $corner"
      incr failed
    }
  }
}

if {$failed > 0} {
  exit 1
}
puts "Register skew check: [llength $added] added registers within $tolerance ns of $unit"
