# ============================================================================
# snoop_slice_patch.txt : engineering change 1, line scrub on correction
# ============================================================================

# RTL: scrub = hit_q && error_corrected_q && (hit_way_q == error_way_q)
#      write_back = change_q || scrub
# write_back replaces change_q in the write-back enable (writeback_write_q)
# and in the forwarding select of the correction stage (compare_match).
# Every register offers only QN, so the patch builds ~write_back and moves
# the two functional loads of change_q's QN onto it. Its scan load stays.
#
# Clusters spare_011 (24.1, 76.4) and spare_014 (26.5, 81.8) are the two
# nearest the registers, which stand at x = 26 to 30 um, y = 70 to 83 um.

# Way compare, bits 0 and 2 (spare_011)
spare spare_011_xor2  A=u_tag_pipe.hit_way_q[0]$_SDFF_PP0_/QN B=u_tag_pipe.error_way_q[0]$_DFF_P_/QN Y=eco_way_differs_0
spare spare_011_inv_0 A=u_tag_pipe.hit_way_q[2]$_SDFF_PP0_/QN Y=eco_hit_way_2
spare spare_011_inv_1 A=u_tag_pipe.error_way_q[2]$_DFF_P_/QN Y=eco_error_way_2
spare spare_011_mux2  A1=eco_hit_way_2 A2=u_tag_pipe.error_way_q[2]$_DFF_P_/QN B1=u_tag_pipe.hit_way_q[2]$_SDFF_PP0_/QN B2=eco_error_way_2 Y=eco_way_differs_2

# Way compare, bit 1, and the hit with a corrected error (spare_014)
spare spare_014_xor2    A=u_tag_pipe.hit_way_q[1]$_SDFF_PP0_/QN B=u_tag_pipe.error_way_q[1]$_DFF_P_/QN Y=eco_way_differs_1
spare spare_014_nor2_0  A=u_tag_pipe.hit_q$_SDFF_PP0_/QN B=u_tag_pipe.error_corrected_q$_DFF_P_/QN Y=eco_hit_corrected
spare spare_014_nor2_1  A=eco_way_differs_0 B=eco_way_differs_1 Y=eco_way_match_low

# ~scrub = ~(hit_corrected & match_low) | differs_2, write_back = change | scrub
spare spare_014_nand2_0 A=eco_hit_corrected B=eco_way_match_low Y=eco_scrub_low_n
spare spare_014_oai22   A1=eco_scrub_low_n A2=eco_way_differs_2 B1=u_tag_pipe.change_q$_SDFF_PP0_/QN Y=eco_write_back
spare spare_014_inv_0   A=eco_write_back Y=eco_write_back_n

# OAI22 input B2 stays on its tie, so its B term is ~change_q alone

# Loads of ~change_q that take ~write_back
load _15571_/B eco_write_back_n   # writeback_write_q next state (with reset)
load _11056_/C eco_write_back_n   # compare_match, the forwarding select
