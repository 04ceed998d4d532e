include = "signoff/tangiero_fa.limits.toml"
design = "design.json"
name = "tangiero_fa_b"

[vars]
base = "build/flow/10_final"
eco = "build/eco/b_stepping"

# The B stepping tightens hold uncertainty and the transition limit in
# the constraints of each mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[files]
synth = "build/flow/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v"
odb = "$eco.odb"
def = "$eco.def"
gds = "$eco.gds"

# Clock gates may be upsized. At 100 ps of transition the net from a
# gate to its first clock buffer reaches 126 ps at SS on the base, and no
# clock buffer may be added to split it.
[frozen]
start = "$base.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
except = ["*_gate.u_icg"]
reason = "the B stepping is a timing ECO on the routed A-stepping database; clock gates are upsized where their output nets miss the 100 ps transition limit, since no clock cell may be added"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each into a two-flop fa_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.retime_stage2"]
reason = "core-in-reset level read by the fabric domain through a two-flop fa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_snapshot"]
to = ["u_cdc.cfg_image"]
reason = "configuration snapshot held stable while the request is high, copied on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_snapshot"]
to = ["u_cdc.status_image"]
reason = "status snapshot held stable while the request is high, copied on the synchronized request edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken only by the reset synchronizer"

# Unused bus inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave has no wait states and serves a burst as single transfers, so burst type, protection and the SEQ/NONSEQ distinction are not needed"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write-data bits that no register field holds; the interface guide has them ignore writes"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches sixteen chains after global placement; scan_out is tied low in the RTL"

# ECO size
# The base's instance count is the B database's placed cells less those
# the ECO added, plus those it removed.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3

# Hand-off views, committed by make views_committed and held equal to
# what make views writes from the ECO's database
[[rebuilt]]
committed = "views/tangiero_fa_b.lef"
built = "build/views/tangiero_fa_b/tangiero_fa_b.lef"

[[rebuilt]]
committed = "views/tangiero_fa_b_SS.lib"
built = "build/views/tangiero_fa_b/tangiero_fa_b_SS.lib"

[[rebuilt]]
committed = "views/tangiero_fa_b_TT.lib"
built = "build/views/tangiero_fa_b/tangiero_fa_b_TT.lib"

[[rebuilt]]
committed = "views/tangiero_fa_b_FF.lib"
built = "build/views/tangiero_fa_b/tangiero_fa_b_FF.lib"
