# jxbar scan shift mode, extended-temperature ECO

# Base constraints
source constraints/jxbar_shift.sdc

# ECO targets
# Hold and transition do not depend on the clock period, so the shift mode takes the
# stepping's 60 ps of hold uncertainty and 0.7 ns transition limit as well.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.7 [current_design]
