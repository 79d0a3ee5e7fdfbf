# RESET TREES
# Synthesis and timed placement buffer each asynchronous reset for fanout
# alone. Once the scan chains are stitched and the port and macro registers
# have moved, those buffers no longer match their loads, and repair then
# strings dozens of slew buffers along one branch of the core reset (0.90 ns
# short on recovery at placement). Every reset that reaches many registers is
# therefore taken back to its driver and given a tree by location: the loads
# are split into groups of eight, the library's fanout limit, by halving
# along the longer side, each group gets a buffer at its centre, and the
# buffers are grouped the same way until the driver sees eight or fewer.
set block [ord::get_db_block]
set reset_pins {RESET_B SET_B}
set reset_group 8
set reset_min_loads 64
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of exactly $size points, one group excepted, by halving each set
# across its longer side.
proc split_points {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * $size}]
  return [concat [split_points [lrange $sorted 0 $first-1] $size] \
            [split_points [lrange $sorted $first end] $size]]
}

# ROOTS
# Each reset pin is followed back through buffers to the net that its
# driver drives. Tie cells and supplies are left alone.
set root_loads [dict create]
foreach inst [$block getInsts] {
  foreach name $reset_pins {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {[$net getSigType] eq "SIGNAL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict incr root_loads [$net getId]
  }
}

foreach root_id [dict keys $root_loads] {
  if {[dict get $root_loads $root_id] < $reset_min_loads} {
    continue
  }
  set root [odb::dbNet_getNet $block $root_id]
  set root_name [plain_name $root]

  # OLD BUFFERS
  # Every load below the root's buffers moves onto the root, and the
  # buffers and their nets go.
  set loads {}
  set old_buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach buffer $old_buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # NEW TREE
  set points [lmap iterm $loads {load_point $iterm}]
  set level 0
  set added 0
  while {[llength $points] > $reset_group} {
    set master [[ord::get_db] findMaster [lindex $reset_buffers [expr {min($level, [llength $reset_buffers] - 1)}]]]
    set next_points {}
    set index 0
    foreach group [split_points $points $reset_group] {
      set name "reset_tree_${root_id}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType SIGNAL
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach point $group {
        lassign $point iterm point_x point_y
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + $point_x}]
        set y [expr {$y + $point_y}]
      }
      set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend next_points [load_point [$buffer findITerm A]]
      incr index
      incr added
    }
    set points $next_points
    incr level
  }
  puts [format "Reset tree: %s, %d loads, %d old buffers removed, %d buffers in %d levels" \
          $root_name [llength $loads] [llength $old_buffers] $added $level]
}
