# clk_core no longer marked as a clock.
# view: func_slow
# expect: clock_pin
/^    pin\("clk_core"\) \{$/,/^    \}$/{/^      clock : true;$/d}
