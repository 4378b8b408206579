# Applied after spare_used.sed: the used spare's input comes off _03427_ and is left open
/^ *- _03427_ /,/;/ s/ ( spare_03_buf A )//
