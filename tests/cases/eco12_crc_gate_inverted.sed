# One XOR of the CRC network, in the cones of all eight undecided receive-check registers, turned into an XNOR
s/^ XOR2x2_ASAP7_75t_R _20038_ (/ XNOR2x2_ASAP7_75t_R _20038_ (/
