# the 90 MHz grade's base revision: the grade's settings and its spare-cell
# plan (grade90/spare_plan.txt, read by flow/spares.tcl after placement)
source grade90/settings.tcl
set spare_plan grade90/spare_plan.txt
