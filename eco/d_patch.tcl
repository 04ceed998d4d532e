# D-stepping patch: register map 2.1 on the C netlist

# The nets below were found by comparing the next-state functions of the
# C database's registers with those of the synthesized D netlist: only
# ahb_hreadyout, ahb_hresp and ahb_hrdata[0] differ. Each existing net is
# named with the function that it carries in C.
#
# A spare input that is not named stays on its group's TIELO net, at 0.
# An AOI21 with B low is a NAND2 of A1 and A2, and with A1 and A2 low an
# inverter of B. Spare pins are chosen so that every tie landing removed
# lies inside its pin, since the M1 mask must not change.

# ERROR on a write to a read-only word
# In C, u_regs/eco_c__763_ gives ~(transfer & ~fabric_reset & bad) to the
# D pins of ahb_hreadyout and (through eco_c__764_) ahb_hresp. Its B input
# is bad_transfer (eco_c_net_25177). D gives it bad | (hwrite & read_only)
# instead. On every legal address, word 0 is ~eco_c_net_24961 and words 5
# to 7 are ~eco_c_net_25183, so their NAND is the read-only decode.
use_spare spare_188_4341_nand2 {A eco_c_net_24961 B eco_c_net_25183 Y eco_d_read_only}
use_spare spare_188_4341_aoi21 {A1 net11505 A2 eco_d_read_only Y eco_d_read_only_write_n}
use_spare spare_188_4341_inv {A eco_c_net_25177 Y eco_d_bad_n}
use_spare spare_264_4243_nand2 {A eco_d_bad_n B eco_d_read_only_write_n Y eco_d_error}
move_pin u_regs/eco_c__763_ B eco_d_error

# ID bit 0
# u_regs/_680_ gives the C next state of ahb_hrdata[0], which is 0 for a
# read of ID. D sets the bit on a read of word 0: eco_c_net_24974 is
# transfer & ~bad & ~hwrite & ~fabric_reset, and eco_c_net_24865 is
# word 0.
use_spare spare_326_4235_nand2 {A eco_c_net_24974 B eco_c_net_24865 Y eco_d_id_read_n}
use_spare spare_264_4243_aoi21 {B u_regs/_091_ Y eco_d_hrdata0_c_n}
use_spare spare_326_4235_aoi21 {A1 eco_d_hrdata0_c_n A2 eco_d_id_read_n Y eco_d_hrdata0}
move_pin {u_regs/ahb_hrdata\[0\]$_SDFF_PP0_} D eco_d_hrdata0
