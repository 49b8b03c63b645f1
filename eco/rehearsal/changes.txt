# Rehearsal on the tile: the reliability of Gray bit 0 of soft symbol 0 saturates at 6,
# D0 = beat_next[0] & !(beat_next[1] & beat_next[2]), made with the NAND2 and AND2 of spare group g01
# <instance> <pin> <net>: the pin moves to the net (a base net, a new eco_ net, or the base net on <instance>/<pin>)
spare_g01_nand20                        A   u_output_buffer.out_data\[1\]$_DFF_P_/D
spare_g01_nand20                        B   u_output_buffer.out_data\[2\]$_DFF_P_/D
spare_g01_nand20                        Y   eco_rel_low_bits
spare_g01_and20                         A   u_output_buffer.out_data\[0\]$_DFF_P_/D
spare_g01_and20                         B   eco_rel_low_bits
spare_g01_and20                         Y   eco_rel_saturated
u_output_buffer.out_data\[0\]$_DFF_P_   D   eco_rel_saturated
