source [file join [file dirname [info script]] read_layout.tcl]

# TopMetal2 belongs to the chip: the block draws nothing on it, nor on
# TopVia2 below it, in the DEF or in the GDS.
set banned_layers {TopMetal2 TopVia2}
set found 0

# VIAS AND CELLS
# Vias of the technology and cells of the libraries that hold such shapes.
set banned_vias {}
foreach via [[ord::get_db_tech] getVias] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] in $banned_layers} {
      lappend banned_vias [$via getName]
      break
    }
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  foreach layer [lsort -unique $layers] {
    if {$layer in $banned_layers} {
      puts "DEF: cell $name has shapes on $layer"
      incr found
    }
  }
}

# DEF
# Every shape of the DEF names its layer or its via: wires, special wires,
# pins, vias, blockages and fill.
set channel [open $layout r]
set line_number 0
set hits 0
while {[gets $channel line] >= 0} {
  incr line_number
  foreach word [concat $banned_layers $banned_vias] {
    if {[string first $word $line] >= 0 && [regexp "(^|\[ \t\])[string map {. \\.} $word](\[ \t;\]|\$)" $line]} {
      if {$hits < 10} {
        puts "DEF line $line_number: [string trim [string range $line 0 100]]"
      }
      incr hits
      break
    }
  }
}
close $channel
incr found $hits

# GDS
# The layer numbers come from the kit's map. The stream is read record by
# record, and every LAYER record of a banned layer counts.
set gds_layers {}
set channel [open $::env(LAYER_MAP) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+([0-9]+)\s+([0-9]+)\s*$} $line -> name purpose number type]} {
    if {$name in $banned_layers || ($name eq "NAME" && [lindex [split $purpose /] 0] in $banned_layers)} {
      lappend gds_layers $number
    }
  }
}
close $channel
set gds_layers [lsort -unique -integer $gds_layers]
if {[llength $gds_layers] == 0} {
  fail_check "the layer map names no GDS layer for $banned_layers"
}

set channel [open $::env(CHECK_GDS) rb]
set data [read $channel]
close $channel
set size [string length $data]
set position 0
set structure ""
set gds_hits [dict create]
set ended 0
while {$position + 4 <= $size} {
  binary scan $data @${position}Sucu length type
  if {$length < 4} {
    fail_check "GDS record at byte $position has length $length"
  }
  if {$type == 6} {
    set structure [string trimright [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]] "\0"]
  } elseif {$type == 13} {
    binary scan $data @[expr {$position + 4}]S layer
    if {$layer in $gds_layers} {
      dict incr gds_hits "$structure layer $layer"
    }
  } elseif {$type == 4} {
    set ended 1
    break
  }
  incr position $length
}
if {!$ended} {
  fail_check "GDS ends without its library end record"
}
dict for {place count} $gds_hits {
  puts "GDS: $count shapes in $place"
  incr found $count
}

puts "TopMetal2: GDS layers [join $gds_layers {, }] and [llength $banned_vias] vias of the technology watched"
if {$found > 0} {
  puts "TopMetal2: $found shapes found"
  exit 1
}
puts "TopMetal2: passed, nothing drawn"
