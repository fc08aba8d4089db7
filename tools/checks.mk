CHECK_SIM := tools/check_sim.sh
CHECK_SIM_FILES := tools/check_sim.sh
