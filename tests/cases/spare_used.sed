# One spare used as a buffer in group 03: the port buffer of scan_out[3] is taken off
# the scan_en gate's net, and spare_03_buf, its input moved from the tie onto that net,
# drives it
/^ *- scan_out_gate_3_y /,/;/ s/ ( scan_out_buffer_3 A )/ ( spare_03_buf A )/
/^ *- spare_03_low /,/;/ s/ ( spare_03_buf A )//
/^NETS [0-9]* ;$/ a\
    - spare_03_buf_out ( spare_03_buf Y ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
