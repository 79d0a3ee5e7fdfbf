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

repair_timing -hold -hold_margin $hold_margin

# Every SRAM input must still meet its register with nothing between them.
foreach {net pin} $request_nets {
  if {[$pin getNet] ne $net} {
    fail_stage "repair put a cell ahead of [plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
  }
  $net setDoNotTouch 1
}
