# SCAN FLOP SWAP
# Every flop takes its scan twin before the power grid is built. The masters
# differ in pin count, so each flop is rebuilt under its own name rather than
# swapped in place. The scan inputs stay open until the chains are stitched.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach {plain scan} $scan_twins {
  set scan_master [[ord::get_db] findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }
}

set remaining 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  fail_stage "$remaining flops have no scan twin"
}
puts "Scan swap: $swapped flops"
