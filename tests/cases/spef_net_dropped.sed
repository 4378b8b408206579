# Drop the parasitics of the first net in the file, which has a driver and loads
0,/^\*END$/{/^\*D_NET /,/^\*END$/d}
