# trial change on the base layers of release 2.1, judged and not released

# revision 0x05: ID bit 0 moves from its tie-low to its tie-high cell
connect _31177_/B_N to u_regs.u_revision[0].u_cell.u_high/L_HI

# a clone: the island's clk_qtr flop, on the register's reset net and on a
# clock leaf beside its own, takes its next state and one of its loads
connect spare_top_28_sdfrbpq_1_clk_qtr/D to u_writer3.complete_count[3]$_DFF_PP0_/D
connect remap8932/C to spare_top_28_sdfrbpq_1_clk_qtr/Q

# an AND2 of a logic cone rebuilt as a NAND2 and an inverter of the island
net trial_and_inner
connect spare_top_34_nand2_1_a/A to _43888_/A
connect spare_top_34_nand2_1_a/B to _43888_/B
connect spare_top_34_nand2_1_a/Y trial_and_inner
connect spare_top_34_inv_1_a/A trial_and_inner
connect spare_top_34_inv_1_a/Y to _43888_/X
retire _43888_ spare_top_34_tielo/L_LO
