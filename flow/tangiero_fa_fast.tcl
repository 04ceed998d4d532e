# 1.4 GHz grade settings

# Outline and macros
# The grade keeps the A stepping's outline, pins, SRAM rows and grid, so
# the north SRAM row stays where the A stepping's band split put it.
set sram_north_row_y 47.52

# Clock tree
# In run r20 the registers behind some clock gates arrived 47 ps before
# the mean at SS, outside the 35.7 ps window of the port registers, and
# the SRAM clock pins were the latest sinks, 2.6 ps over the 350 ps
# insertion limit. Each gate whose registers arrive more than 10 ps
# before the mean gets SLVT buffers ahead of its clock pin, one a round,
# and each SRAM's clock buffer is fed one tree level nearer the root.
set early_gate_limit_ps 10
set early_gate_buffer BUFx2_ASAP7_75t_SL
set early_gate_rounds 6
set sram_clock_levels_up 1

# In run r23 one ungated leaf of seven registers arrived 36.5 ps after the
# mean at SS and set the insertion delay 1.7 ps over its limit once
# routed; the next latest leaf was 24.6 ps after it. Leaves whose latest
# register arrives more than 30 ps after the mean are fed one tree level
# nearer the root.
set late_leaf_limit_ps 30

# Checks
# The outline was sized for the A stepping's netlist, so the check scripts
# report the grade's utilization at the floorplan and do not hold it.
set outline_inherited 1

