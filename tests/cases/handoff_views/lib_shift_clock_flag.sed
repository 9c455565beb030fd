# scan_clk no longer marked as a clock in the shift model.
# view: shift_slow
# expect: clock_pin
/^    pin\("scan_clk"\) \{$/,/^    \}$/{/^      clock : true;$/d}
