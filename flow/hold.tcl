# HOLD REPAIR
# Hold is repaired at every corner of both modes, with $hold_margin in hand
# for the step from estimated to extracted wires. The nets from the request
# registers to the SRAM inputs are held against repair, but each also carries
# a scan link to the next flop of its chain. They are opened for the hold
# repair alone, so that a short link can take a hold buffer at its scan
# input, and held again after it.
set request_nets {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend request_nets $net $pin
    }
  }
}

if {[info exists ::env(HOLD_SCAN_LINKS)] && $::env(HOLD_SCAN_LINKS) eq "split"} {
  # Every level keeps the nets held and first gives each scan link off such
  # a net that misses hold in either mode a buffer of its own at the scan
  # input. The repair then pads that link alone. Opened, a net can get its
  # padding at the driver, ahead of the SRAM pin.
  foreach {net pin} $request_nets {
    $net setDoNotTouch 1
  }
  set split_links 0
  foreach {net pin} $request_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SCD"} {
        continue
      }
      set scan_pin [get_pins [format "%s/SCD" [plain_name [$iterm getInst]]]]
      set slack 1e9
      foreach mode {func shift} {
        set_mode $mode
        set slack [expr {min($slack, [get_property $scan_pin slack_min])}]
      }
      set_mode func
      if {$slack < $hold_margin} {
        $net setDoNotTouch 0
        set name [regsub -all {[^A-Za-z0-9_]} [plain_name [$iterm getInst]] _]_scan_link
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $scan_pin -buffer_name $name -net_name $name
        $net setDoNotTouch 1
        incr split_links
      }
    }
  }
  puts "Scan links split off SRAM request nets: $split_links"
  repair_timing -hold -hold_margin $hold_margin
  foreach {net pin} $request_nets {
    $net setDoNotTouch 0
  }
} else {
  repair_timing -hold -hold_margin $hold_margin
}

# Every SRAM input must still meet its register with nothing between them.
foreach {net pin} $request_nets {
  if {[$pin getNet] ne $net} {
    fail_stage "repair put a cell ahead of [plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
  }
  $net setDoNotTouch 1
}
