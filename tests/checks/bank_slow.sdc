# --------------------------------------------------------------------------
# bank_slow.sdc   Setup uncertainty beyond any path's slack
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 600 [get_clocks clk]
