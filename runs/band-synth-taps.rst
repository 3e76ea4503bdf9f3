Partition tap count
===================

The first ORFS synthesis of ``irc_band`` at both corners, with NUM_TAPS = 4,
gave 31,395 cells against the plan's estimate of 17,000 per partition::

    31395 9.49E+05 cells
     3589  2.6E+04   sg13g2_buf_1
      777 7.05E+03   sg13g2_buf_2
      698 1.01E+04   sg13g2_buf_4

About 5,550 of them are buffers and inverters, which leaves about 25,850
logic cells. The FIR holds about 60% of the logic (16 multipliers of 12 by 10
bits, each feeding a 5-operand sum).

We set NUM_TAPS to 3, the value of 3 to 5 nearest the estimate. The model and
the cases were regenerated with three taps, and all eleven testbench runs pass
against them on the RTL. With three taps the partition synthesizes to 26,496
cells, 4,678 of them ABC's buffers.

=========== ============== ===================
NUM_TAPS    cells (synth)  logic cells, approx.
=========== ============== ===================
4           31,395         25,850
3           26,496         21,800
=========== ============== ===================

The count is still above the estimate, because the partition also carries the
regressor history, the tap-bank holding register and the LMS products. The
locked ceiling is 34,000 cells. Image rejection in the model's converge case
with three taps went from 27-36 dB to 65-85 dB on both decimation phases.
