# B-stepping limits

# Hold uncertainty
set_clock_uncertainty -hold 10 [all_clocks]

# Transition limit, SRAM pins included
set_max_transition 100 [current_design]
