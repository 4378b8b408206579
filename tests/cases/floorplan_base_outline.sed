# The base's 2:1 die in place of the tall one; the floorplan check must fail on the outline
s/^DIEAREA ( 0 0 ) ( 94500 184950 ) ;/DIEAREA ( 0 0 ) ( 184950 94500 ) ;/
