# Drop the parasitics of net *1, which has a driver and three loads
/^\*D_NET \*1 /,/^\*END$/d
