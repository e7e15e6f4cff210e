# One spare group, 16 cells
set spare_group {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_and2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_or2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_buf_2
}
set spare_tie sg13g2_tielo

# Share of the standard-cell area, and the farthest a cell may lie from a group.
# The other cells grow after placement by the clock and reset trees and repair
# (3 % in release 1.0's layout, whose spares ended at 1.97 %, and 5 % with the
# planned reset tree), so the spare stage sizes the groups for 10 % more.
set spare_share 0.02
set spare_growth 1.10
set spare_reach 200.0
set spare_pitch 250.0

# Extra groups beside the combiner's weight and path enable registers and the
# status register's sticky flags
set spare_anchors {
  {u_combiner.weight*}
  {u_combiner.en_q*}
  {u_reg_file.lock_lost_flags*}
}

# Ports whose buffers are placed after the spare stage and must lie within reach
# of a group too
set spare_ports {}
