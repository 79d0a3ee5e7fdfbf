source [file join [file dirname [info script]] read_layout.tcl]

# LIMIT
# A port register stands within 150 um of its pin, so that the wire takes a
# small and fixed share of the port budget (2.73 ns on the east port) and the
# chip sees the same timing in every copy of the block.
set reach 150.0

# PORTS
# The west sample bus and the east strobe and result port. Each input is
# followed to the registers and clock gates that it reaches, and each output
# back to the registers that drive it.
set ports [get_ports {sample_* slot_strobe result_*}]
if {[llength $ports] == 0} {
  fail_check "the layout has no east or west port"
}

set instances [instance_index]
set failed 0
set checked 0
foreach port $ports {
  set name [get_full_name $port]
  set location [port_location [$block findBTerm $name]]
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }

  set registers 0
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] == 0} {
      continue
    }
    set inst [dict get $instances [get_full_name $cell]]
    set distance [manhattan $location [pin_location [$inst findITerm [get_property $end lib_pin_name]]]]
    incr registers
    incr checked
    if {$distance > $reach} {
      puts [format "%s: %s is %.0f um from the pin" $name [get_full_name $end] $distance]
      incr failed
    }
  }
  if {$registers == 0} {
    puts "$name: reaches no register"
    incr failed
  }
}

if {$failed > 0} {
  puts "Port registers: $failed of $checked further than $reach um from their pins"
  exit 1
}
puts "Port registers: passed, $checked within $reach um of their pins"
