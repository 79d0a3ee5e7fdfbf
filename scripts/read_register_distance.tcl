source [file join [file dirname [info script]] read_layout.tcl]

# LIMIT
# Each SRAM's read data is registered at the macro: the register's D pin
# lies within 30 um of its data pin, with nothing between them.
set reach 30.0

# READ REGISTERS
set failed 0
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [plain_name $macro]
  set registers 0
  set farthest 0.0
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set data_pin "$name/[[$pin getMTerm] getName]"
    set loads {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm getInst] ne $macro && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      puts "$data_pin drives [llength $loads] pins, not one register"
      incr failed
      continue
    }
    set distance [manhattan [pin_location $pin] [pin_location $loads]]
    set farthest [expr {max($farthest, $distance)}]
    incr registers
    if {$distance > $reach} {
      puts [format "%s: %s is %.1f um away" $data_pin [plain_name [$loads getInst]] $distance]
      incr failed
    }
  }
  if {$registers == 0} {
    puts "$name has no read register"
    incr failed
  }
  puts [format "%-36s %3d read registers, farthest %.1f um" $name $registers $farthest]
}

if {$macros == 0} {
  fail_check "the layout holds no macro"
}
if {$failed > 0} {
  puts "Read registers: $failed misses"
  exit 1
}
puts "Read registers: passed for $macros macros"
