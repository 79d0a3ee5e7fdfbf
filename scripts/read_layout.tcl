# LAYOUT
# The checks read a DEF, so they run in OpenROAD on the layout of any stage.
set layout $::env(CHECK_DEF)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_def $layout
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc fail_check {message} {
  puts "ERROR: $message"
  exit 1
}

# Database instances by the names that timing commands give.
proc instance_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set index [plain_name $inst] $inst
  }
  return $index
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# TIMING
# Timing checks read the constraints with the tree built. A routed layout is
# extracted with the kit's rules, a placed one is estimated from placement.
proc read_timing {} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file tempfile spef_name .spef]
    close $spef
    write_spef $spef_name
    read_spef $spef_name
    file delete $spef_name
    puts "Parasitics: extracted from the routed wires"
  } else {
    estimate_parasitics -placement
    puts "Parasitics: estimated from the placement"
  }
}

# Midway between the early and the late arrival of the rising clock edge.
# Without it the check fails, or the answer is empty where it may be missing.
proc rising_arrival {pin clock corner {missing fail}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    if {$missing eq "empty"} {
      return ""
    }
    fail_check "no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}
