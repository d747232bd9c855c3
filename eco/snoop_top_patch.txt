# ============================================================================
# snoop_top_patch.txt : engineering change 1, revision 0x02 in ID
# ============================================================================

# RTL: ID_VERSION 8'h01 -> 8'h02, so ID reads bit 8 as 0 and bit 9 as 1.
# Each read-data bit of u_regs is loaded through one OA33x gate whose OR
# terms each hold ~take and the inverted select of one register. For bit 8
# the C term (net2091 | net13145) is ~(take && address == ID); bit 9 has
# none. The patch holds bit 8's C term at 1, which drops ID from it, and
# ANDs that term into bit 9's C1 input, which adds ID to it.
#
# Cluster spare_070 (82.2, 91.5) stands beside both gates.

# Bit 8: C2 at a constant 1, from an inverter whose input stays on its tie
spare spare_070_inv_1 Y=eco_read_id_off
load  _35995_/C2 eco_read_id_off         # OA332 of u_regs.read_data_q[8]

# Bit 9: C1 = (take | q9) & ~(take && address == ID)
spare spare_070_oai22 A1=_35995_/C1 A2=_35995_/C2 B1=_35998_/C1 Y=eco_read_id_bit9_n
spare spare_070_inv_0 A=eco_read_id_bit9_n Y=eco_read_id_bit9
load  _35998_/C1 eco_read_id_bit9        # OA331 of u_regs.read_data_q[9]
