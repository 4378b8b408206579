# Every logic gate of the floorplan becomes the widest scan flop, which takes the cells
# far past 58% of the core
/^COMPONENTS/,/^END COMPONENTS/s/ \(INV\|BUF\|NAND\|NOR\|AO\|OA\|AND\|OR\|XOR\|XNOR\)[0-9A-Za-z]*_ASAP7_75t_\([RLS]*\) / SDFHx4_ASAP7_75t_\2 /
