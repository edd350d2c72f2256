# Read after a mode's constraints by scripts/signoff/flat_timing.sh (EXTRA_SDC): no path
# between clk and axi_aclk is timed, so the top's crossing slacks are missing and the check
# must fail.
set_false_path -from [get_clocks clk] -to [get_clocks axi_aclk]
set_false_path -from [get_clocks axi_aclk] -to [get_clocks clk]
