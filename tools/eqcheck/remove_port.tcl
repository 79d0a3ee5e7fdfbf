lassign $argv port source target

set channel [open $source]
set text [read $channel]
close $channel

# PORT LIST
if {![regexp -indices {module\s+[^\s(]+\s*\(([^)]*)\)} $text -> span]} {
  puts stderr "$source: no module header"
  exit 1
}
set names [split [string range $text {*}$span] ,]
set kept {}
foreach name $names {
  if {[string trim $name] ne $port} {
    lappend kept [string trim $name]
  }
}
if {[llength $kept] == [llength $names]} {
  puts stderr "$source: no port $port"
  exit 1
}
set text [string replace $text {*}$span [join $kept ",\n    "]]

# DECLARATION
# The port's nets stay as plain wires, so its drivers keep their loads.
set pattern "output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
if {[regsub $pattern $text "wire\\1 $port;" text] != 1} {
  puts stderr "$source: no single output declaration of $port"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
