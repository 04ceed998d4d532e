include = ["signoff/tangiero_fa.limits.toml", "signoff/common.toml"]
design = "designs/tangiero_fa_b_eco.json"
name = "tangiero_fa_b_eco"

# The B-stepping timing ECO on the routed A-stepping database, as built
# by make eco before the status acknowledge patch. The delivered B
# stepping, with its views, is tangiero_fa_b.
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

# ECO size
# The base's instance count is the B database's placed cells less those
# the ECO added, plus those it removed.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3
