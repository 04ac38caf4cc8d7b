# the functional constraints with 2.75 ns more setup uncertainty on clk, which leaves 4.75 ns of the cycle
source constraints/emi_scan_func.sdc
set_clock_uncertainty -setup 3.0 [get_clocks clk]
