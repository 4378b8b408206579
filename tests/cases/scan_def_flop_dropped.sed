# Drop the last flop of chain 7 from the scan view, the line ahead of its lockup latch.
/( IN SI )/ {
  N
  /\n *scan_lockup_7 /s/^[^\n]*\n//
  P
  D
}
