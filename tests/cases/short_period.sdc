# Read after a mode's constraints by scripts/signoff/flat_timing.sh (EXTRA_SDC), so that
# the core clock runs at 600 ps and setup must fail.
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
