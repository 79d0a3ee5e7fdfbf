#!/bin/sh
set -e
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 NETLIST OUTPUT FLOP [FLOP]" >&2
  echo "  one flop: its SCE is tied low; two flops: their SCD nets are exchanged" >&2
  exit 2
fi
netlist=$1
output=$2
first=$3
second=${4:-}

# COPY WITH ONE FAULT
# Two flops of one chain that exchange SCD nets cut the flops between them
# out into a loop, while the rest of the chain still shifts cleanly.
awk -v first="$first" -v second="$second" -v low="1'b0" '
  function instance_name(line) {
    sub(/^ *sg13g2_[a-z0-9_]+ +\\?/, "", line)
    sub(/ .*/, "", line)
    return line
  }
  function splice(text) {
    $0 = substr($0, 1, RSTART - 1) text substr($0, RSTART + RLENGTH)
    changed++
  }
  /^ *sg13g2_/ { name = instance_name($0) }
  NR == FNR {
    if ((name == first || name == second) && match($0, /\.SCD\([^)]*\)/)) scd[name] = substr($0, RSTART, RLENGTH)
    next
  }
  second == "" && name == first && match($0, /\.SCE\([^)]*\)/) { splice(".SCE(" low ")") }
  second != "" && name == first && match($0, /\.SCD\([^)]*\)/) { splice(scd[second]) }
  second != "" && name == second && match($0, /\.SCD\([^)]*\)/) { splice(scd[first]) }
  { print }
  END {
    if (changed != (second == "" ? 1 : 2)) {
      print "scan_fault: flop not found in the netlist" > "/dev/stderr"
      exit 1
    }
  }
' "$netlist" "$netlist" > "$output" || { rm -f "$output"; exit 1; }
