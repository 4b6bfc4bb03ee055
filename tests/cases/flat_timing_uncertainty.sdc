# The top's constraints with 900 ps of setup uncertainty on clk, more than its period, so that every
# setup path on clk fails.
source constraints/sorter.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
