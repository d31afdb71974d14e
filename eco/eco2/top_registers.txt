u_power_ctrl.state_q[*]
u_power_ctrl.count_q[*]
u_power_ctrl.open_q
u_power_ctrl.release_q
u_power_ctrl.lost_q
u_regs.request_q
u_regs.sticky_q[4]
u_regs.rdata_q[4]
