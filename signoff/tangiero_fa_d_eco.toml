include = ["signoff/tangiero_fa.limits.toml", "signoff/common.toml"]
design = "designs/tangiero_fa_d_eco.json"
name = "tangiero_fa_d_eco"

# The D-stepping metal-only revision of the routed C-stepping database,
# as built by make eco_d before the status acknowledge patch. The
# delivered D stepping, with its views, is tangiero_fa_d.
[vars]
base = "build/eco_c/c_stepping"
eco = "build/eco_d/d_stepping"

# The D stepping keeps the B stepping's constraints in each mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[files]
synth = "build/d/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v"
odb = "$eco.odb"
def = "$eco.def"
gds = "$eco.gds"

# Every cell stays as placed in C, and the wiring of V4 and every layer
# above is C's. M1 is held by make check_m1, because a V1 via that lands
# on a spare's pin is recorded on M1 too.
[frozen]
start = "$base.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the D stepping is a metal-only revision of the routed C-stepping database: spare cells are connected and pins moved on V1 to M4, and the base layers and V4 and above stay as taped out"
