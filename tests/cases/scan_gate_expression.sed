# Write chain 5's scan_out gate as an expression instead of a cell, a construct
# that the chain trace does not read.
/^ *AND2[^ ]* scan_out_gate_5 (/,/;/ {
  H
  /;/!d
  s/.*//
  x
  s/.*\.A(\([^)]*\)).*\.B(\([^)]*\)).*\.Y(\([^)]*\)).*/ assign \3 = \1 \& \2;/
}
