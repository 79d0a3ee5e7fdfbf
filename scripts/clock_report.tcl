source [file join [file dirname [info script]] read_layout.tcl]
read_timing

# INSERTION DELAY AND SKEW
# For each clock and corner: the arrival of the rising edge at the register
# clock pins, midway between early and late, and at the SRAM clock pins. The
# mean is what the port budgets count from and what the chip balances to.
puts [format "%-9s %-5s %6s %8s %8s %8s %8s   %s" clock corner pins least mean most skew "SRAM clock pins"]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [plain_name $inst]
  }
}

set failed 0
set summary {}
foreach clock {clk ring_clk} {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} {
      lappend registers $pin
    }
  }
  set macro_pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "is_clock == 1"] {
      if {[rising_arrival $pin $clock slow empty] ne ""} {
        lappend macro_pins $pin
      }
    }
  }
  if {[llength $registers] == 0} {
    puts "$clock reaches no register"
    incr failed
    continue
  }
  foreach corner {slow fast} {
    set times [lmap pin $registers {rising_arrival $pin $clock $corner}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set macro_text "none"
    if {[llength $macro_pins] > 0} {
      set macro_times [lmap pin $macro_pins {rising_arrival $pin $clock $corner}]
      set macro_text [format "%d from %.3f to %.3f" [llength $macro_pins] \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    puts [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f   %s" $clock $corner [llength $registers] \
      $least $mean $most [expr {$most - $least}] $macro_text]
    lappend summary [format "%s %.3f ns at %s" $clock $mean $corner]
  }
}

# Skew as the timer reports it, between registers joined by a path, with
# uncertainty and reconvergence pessimism.
foreach corner {slow fast} {
  puts "Skew between joined registers at $corner:"
  report_clock_skew -scenes $corner -digits 3
}

if {$failed > 0} {
  exit 1
}
puts "Clock report: mean insertion delay [join $summary {, }]"
