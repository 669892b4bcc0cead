# Registers of the 1.0 layout whose next state the release 1.1 patch changes
u_ctrl/cmd_ack
u_apb/apb_pready
u_apb/apb_pslverr
u_apb/cmd_busy
u_apb/cmd_req
