# One spare used as a buffer in the south-west group 03: the hold buffer hold5564 is taken
# off net _03427_, and spare_03_buf, its input moved from the tie onto _03427_, drives it
/^ *- _03427_ /,/;/ s/ ( hold5564 A )/ ( spare_03_buf A )/
/^ *- spare_03_low /,/;/ s/ ( spare_03_buf A )//
/^NETS [0-9]* ;$/ a\
    - spare_03_buf_out ( spare_03_buf Y ) ( hold5564 A ) + USE SIGNAL ;
