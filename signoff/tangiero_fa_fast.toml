include = ["signoff/tangiero_fa_fast.limits.toml", "signoff/common.toml"]
design = "designs/tangiero_fa_fast.json"

[vars]
base = "build/fast/10_final"
patched = "build/status_ack/tangiero_fa_fast/status_ack"

# The grade's core period and crossing bound reach the constraints of
# each mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tangiero_fa.sdc"]
vars = { CORE_PERIOD_PS = "714.3", CROSSING_BOUND_PS = "714.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tangiero_fa.sdc"]
vars = { CORE_PERIOD_PS = "714.3", CROSSING_BOUND_PS = "714.3" }

[files]
synth = "build/status_ack/synth_tangiero_fa_fast/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v"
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
reason = "the status acknowledge patch moves one gate input on V1 to M4 of the routed layout of the 1.4 GHz grade, and the base layers and V4 and above stay as taped out"

# Committed abstract and timing models, written by make views
[[rebuilt]]
committed = "views/tangiero_fa_fast.lef"
built = "build/views/tangiero_fa_fast/tangiero_fa_fast.lef"

[[rebuilt]]
committed = "views/tangiero_fa_fast_SS.lib"
built = "build/views/tangiero_fa_fast/tangiero_fa_fast_SS.lib"

[[rebuilt]]
committed = "views/tangiero_fa_fast_TT.lib"
built = "build/views/tangiero_fa_fast/tangiero_fa_fast_TT.lib"

[[rebuilt]]
committed = "views/tangiero_fa_fast_FF.lib"
built = "build/views/tangiero_fa_fast/tangiero_fa_fast_FF.lib"
