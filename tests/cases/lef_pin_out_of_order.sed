# Move scan_en along the east edge from the shared inputs into the request port
/^  PIN scan_en$/,/^  END scan_en$/s/RECT  *\([0-9.]*\) [0-9.]* 94\.5 [0-9.]* ;/RECT  \1 110 94.5 110.024 ;/
