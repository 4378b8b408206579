# Take out chain 3's lockup latch and join its output net to the last flop's QN,
# so that scan_out[3] follows that flop with no latch between.
/^ *DLL[^ ]* scan_lockup_3 (/,/;/ {
  H
  /;/!d
  s/.*//
  x
  s/.*\.D(\([^)]*\)).*\.Q(\([^)]*\)).*/ assign \2 = \1;/
}
