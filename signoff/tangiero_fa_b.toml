include = ["signoff/tangiero_fa.limits.toml", "signoff/common.toml"]
design = "design.json"
name = "tangiero_fa_b"

[vars]
base = "build/eco/b_stepping"
patched = "build/status_ack/tangiero_fa_b/status_ack"

# The B stepping tightens hold uncertainty and the transition limit in
# the constraints of each mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[files]
synth = "build/status_ack/synth_tangiero_fa/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v"
odb = "$patched.odb"
def = "$patched.def"
gds = "$patched.gds"

# Metal-only status acknowledge patch on the level's routed layout
# Every cell stays as placed, and V4 and every layer above keep their
# wiring. M1 is held by make check_m1.
[frozen]
start = "$base.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the status acknowledge patch moves one gate input on V1 to M4 of the routed B-stepping layout, and the base layers and V4 and above stay as taped out"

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
