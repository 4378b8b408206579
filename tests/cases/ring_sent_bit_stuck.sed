# Bit 0 of every byte that the ring node sends stuck at 1
s/^\(      ring_out_data <= send_byte\);$/\1 | 8'h01;/
