# Narrow AHB reads and ID 0x4D4C_0101 on the base of release 1.3, made with spare group south2
# <instance> <pin> <net>: the pin moves to the net (a base net, a new eco_ net, or the base net on <instance>/<pin>)
#
# The base slave decodes a word from ahb_haddr[11:0] and takes only ahb_hsize = 010. A legal narrow read
# (8 bits at any byte, 16 bits at an even address) is shown to that decode as a word read at the word's
# address: its low address bits read 0 and its size 010. Every other transfer reaches the decode unchanged.
#
# not_narrow = !(read & hsize = 000) & !(read & hsize = 001 & !haddr[0])
#            = NAND2(AOI21(hsize[0], haddr[0], hsize[2]), NOR2(hsize[1], hwrite))
spare_south2_aoi210   A1   input109/Y        # ahb_hsize[0]
spare_south2_aoi210   A2   input96/Y         # ahb_haddr[0]
spare_south2_aoi210   B    input111/Y        # ahb_hsize[2]
spare_south2_aoi210   Y    eco_small_size
spare_south2_nor20    A    input110/Y        # ahb_hsize[1]
spare_south2_nor20    B    input120/Y        # ahb_hwrite
spare_south2_nor20    Y    eco_small_read
spare_south2_nand20   A    eco_small_size
spare_south2_nand20   B    eco_small_read
spare_south2_nand20   Y    eco_not_narrow

# address and size as the decode sees them
# The AO22 serves as an AND2. Its B2 joins A2, whose kept V1 via lies on the same M2 track 54 nm away, since two
# vias so near on different nets would break the spacing between M2 line ends. In spare_south2_ao220 B2 lies
# 54 nm from both A2 and B1, so that gate cannot serve. The second AND is a NOR2 of the inverted address bit and
# the inverted not_narrow, since the group's second NAND2 left no clean route out of its pins (its B pin's base
# via lies under the end of a held M3 wire). That NAND2 stays unused, and its B pin's via moves higher on its M1
# for the tie net to reach.
spare_south2_and20    A    input96/Y         # ahb_haddr[0]
spare_south2_and20    B    eco_not_narrow
spare_south2_and20    Y    eco_haddr0
spare_south2_inv1     A    input99/Y         # ahb_haddr[1]
spare_south2_inv1     Y    eco_haddr1_n
spare_south2_inv0     A    eco_not_narrow
spare_south2_inv0     Y    eco_narrow
spare_south2_nor21    A    eco_haddr1_n      # haddr[1] & not_narrow
spare_south2_nor21    B    eco_narrow
spare_south2_nor21    Y    eco_haddr1
spare_south2_nand21   B    via               # unused, on the TIELO; its base via lies under a held M3 wire end
spare_south2_ao221    A1   input109/Y        # ahb_hsize[0]
spare_south2_ao221    A2   eco_not_narrow
spare_south2_ao221    B2   eco_not_narrow    # B1 stays on the group's TIELO, so the gate is A1 & A2
spare_south2_ao221    Y    eco_hsize0
spare_south2_xnor20   A    input110/Y        # ahb_hsize[1], set for a narrow read, which has it clear
spare_south2_xnor20   B    eco_not_narrow
spare_south2_xnor20   Y    eco_hsize1

# every load of the base decode on those inputs (ahb_hsize[2] reads 0 in a narrow read already)
_14440_               C    eco_haddr0
_12425_               A    eco_haddr0
_14440_               D    eco_haddr1
_12425_               B    eco_haddr1
_12451_               A    eco_hsize0
_12455_               B    eco_hsize1

# ID bit 0: the register of the ID's set bits (merged, shown as hrdata[27]) loads read_ok & select_id, which
# excludes every other register, so an XOR2 with bit 0's next value sets bit 0 in an ID read alone
spare_south2_xor20    A    u_ahb_slave.hrdata\[0\]$_SDFF_PN0_/D
spare_south2_xor20    B    u_ahb_slave.hrdata\[27\]$_SDFF_PN0_/D
spare_south2_xor20    Y    eco_hrdata0
u_ahb_slave.hrdata\[0\]$_SDFF_PN0_   D   eco_hrdata0
