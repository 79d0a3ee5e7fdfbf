/^    pin\("result_valid"\) \{$/ {
  in_pin = 1
}
in_pin && /^    \}$/ {
  in_pin = 0
}
in_pin && /^        cell_(rise|fall)\(/ {
  in_table = 1
}
in_table && /^        \}$/ {
  in_table = 0
}
in_table && /"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+\.[0-9]+/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.05)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{
  print
}
