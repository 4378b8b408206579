# The gate that holds counter 0's event (spare_40_nor2) made a NAND2
s/^ NOR2x1_ASAP7_75t_R spare_40_nor2 (/ NAND2x1_ASAP7_75t_R spare_40_nor2 (/
