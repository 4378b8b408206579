# One spare input left open: the first NAND of group 00 is taken off the group's tie net
/^ *- spare_00_low /,/;/ s/ ( spare_00_nand2_0 A )//
