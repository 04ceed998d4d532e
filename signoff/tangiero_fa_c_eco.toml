include = ["signoff/tangiero_fa.limits.toml", "signoff/common.toml"]
design = "designs/tangiero_fa_c_eco.json"
name = "tangiero_fa_c_eco"

# The C-stepping functional ECO on the routed B-stepping database, as
# built by make eco_c before the status acknowledge patch. The delivered
# C stepping, with its views, is tangiero_fa_c.
[vars]
base = "build/eco/b_stepping"
eco = "build/eco_c/c_stepping"

# The C stepping keeps the B stepping's constraints in each mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tangiero_fa.sdc", "eco/b_stepping.sdc"]

[files]
synth = "build/c/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v"
odb = "$eco.odb"
def = "$eco.def"
gds = "$eco.gds"

# Placement and the clock tree are held by make eco_c_check, which
# judges the swept gates, the new registers and the spares by kind.
[frozen]
start = "$base.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the C stepping adds the counter clear and the spare cells to the routed B-stepping database"

# ECO size, spare cells aside
# The frozen check counts the spare cells among the cells added, and no
# figure of the run counts them apart, so the 576 spare cells (72 groups
# of inverter, buffer, NAND2, NOR2, AOI21, XOR2, flop and tie cell that
# eco/c_spares.tcl places, counted by make check_spares) are taken off by
# number. The base count is the B stepping's placed cells, taps, fill and
# decap aside.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added - 576 + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 1
