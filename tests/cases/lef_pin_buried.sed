# Move the core_clk pin from the south edge into the middle of the block, under the M5 blockage
/^  PIN core_clk$/,/^  END core_clk$/s/RECT  *\([0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/RECT  \1 47 \2 47.084 ;/
