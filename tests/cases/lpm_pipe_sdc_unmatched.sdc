# The functional constraints with one exception on a port that does not exist
source $::env(PROJECT_DIR)/constraints/lpm_pipe_func.sdc
set_false_path -to [get_ports nh_indx]
