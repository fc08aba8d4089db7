SYNTH_RUN := gatesyn tools/synth.tcl
SYNTH_FILES := tools/synth.tcl
ROUTER_RUN := laypnr -exit
EQUIV_RUN := tools/equiv.sh
EQUIV_FILES := tools/equiv.sh tools/drop_port.py
ROUTER_HOOKS := tools/router_hooks.tcl
