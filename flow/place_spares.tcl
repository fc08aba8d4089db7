# placement of a grade with a spare-cell plan: the flow's placement, then the
# spares of the plan (flow/spares.tcl), and the placed database written again
source flow/place.tcl
source flow/spares.tcl
write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v
