# the 90 MHz grade's base revision: the grade's settings and its spare-cell
# plan (grade90/spare_plan.txt, read by flow/spares.tcl after placement)
source grade90/settings.tcl
set spare_plan grade90/spare_plan.txt

# the colorant 2 clock gate sat 527 um from its tree's root buffer, and its
# output slew read 0.52 ns at ss in sign-off (limit 0.5); buffering every
# clock net over 250 um instead took 192 buffers and setup to -0.033 ns
set clock_gate_midpoint_buffers {u_colorant_2.u_clock_gate.u_cell}
