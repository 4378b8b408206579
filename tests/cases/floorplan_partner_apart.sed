# ring_out_data[3] one M5 track east of ring_in_data[3], from its place in the tall block's pin plan
/^    - ring_out_data\[3\] + NET /,/;$/s/+ FIXED ( 76668 42 )/+ FIXED ( 76716 42 )/
