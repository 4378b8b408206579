# The first AND-OR gate of the patch's read multiplexer turned into an AND-OR of the other order
0,/ OA332x1_ASAP7_75t_R eco_/s// AO332x1_ASAP7_75t_R eco_/
