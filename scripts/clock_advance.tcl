source [file join [file dirname [info script]] read_layout.tcl]
read_timing

# LIMITS
# The SRAM input hold (up to 1.38 ns at slow) is met by the clock alone, so
# each macro's clock must lead the registers that launch into it.
set least_advance {slow 1.1 fast 0.5}

# ADVANCE
set failed 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [plain_name $inst]
  set clock_pin [get_pins $name/A_CLK]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]

  # Registers whose output reaches a macro input, the macro's own pins aside
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set owner [get_cells -quiet -of_objects $start]
    if {[llength $owner] > 0 && [get_full_name $owner] ne $name && [get_property $start is_clock]} {
      lappend registers $start
    }
  }
  if {[llength $registers] == 0} {
    puts "$name: no register launches into it"
    incr failed
    continue
  }

  set line [format "%-36s %4d registers" $name [llength $registers]]
  dict for {corner least} $least_advance {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [rising_arrival $register clk $corner]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set advance [expr {$mean - [rising_arrival $clock_pin clk $corner]}]
    set verdict [expr {$advance >= $least ? "ok" : "SHORT"}]
    if {$advance < $least} {
      incr failed
    }
    append line [format "   %s %6.3f ns (at least %.1f) %s" $corner $advance $least $verdict]
  }
  puts $line
}

if {$macros == 0} {
  fail_check "the layout holds no macro"
}
if {$failed > 0} {
  puts "Clock advance: $failed misses"
  exit 1
}
puts "Clock advance: passed for $macros macros"
