# Move the core_clk pin from the west edge into the middle of the block
/^  PIN core_clk$/,/^  END core_clk$/s/RECT  *0 \([0-9.]*\) 0\.084 \([0-9.]*\) ;/RECT  47 \1 47.084 \2 ;/
