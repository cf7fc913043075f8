# Shift constraints with one store register's clock-to-output arc cut, so that its fan-out is
# unconstrained although no clock gate is held open. The top's timing check must fail on it.
source [file dirname [info script]]/../../constraints/setebos_lpm_shift.sdc
set_disable_timing -from CLK -to QN [lindex [get_cells {u_store.u_route.wdata_q*}] 0]
