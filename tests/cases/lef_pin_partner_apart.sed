# Move ring_out_data[3] one M5 track (0.048 um) east of its partner ring_in_data[3], from
# its place in the tall block's pin plan
/^  PIN ring_out_data\[3\]$/,/^  END ring_out_data\[3\]$/s/RECT  *76\.656 0 76\.68 0\.084 ;/RECT  76.704 0 76.728 0.084 ;/
