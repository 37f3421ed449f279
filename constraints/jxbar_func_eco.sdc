# jxbar functional mode, extended-temperature ECO

# Base constraints
source constraints/jxbar_func.sdc

# ECO targets
# The extended-temperature stepping asks for 60 ps of hold uncertainty in place of the
# base revision's 40 ps, on both clocks.
set_clock_uncertainty -hold 0.06 [all_clocks]

# The stepping also lowers the core's transition limit from 1.0 ns to 0.7 ns.
set_max_transition 0.7 [current_design]
