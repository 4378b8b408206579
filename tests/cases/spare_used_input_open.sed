# Applied after spare_used.sed: the used spare's input comes off the scan_en gate's net and is left open
/^ *- scan_out_gate_3_y /,/;/ s/ ( spare_03_buf A )//
