# Registers whose next state the C change alters, by RTL name
u_lock.acquired[*]
u_lock.lost[*]
u_lock.missed[*]
u_regs.ahb_hreadyout
u_regs.ahb_hresp
u_regs.ahb_hrdata[8]
u_regs.ahb_hrdata[9]
u_regs.image_write
u_regs.image[23]
u_cdc.config_snapshot[23]
u_cdc.cfg_image[23]
