# An uncertainty of half the period, which no path can meet.
set_clock_uncertainty -setup 555 [get_clocks clk]
