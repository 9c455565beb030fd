# A hold time of 2 ns on out_ready, which a minimum input delay of 0 can't meet.
# view: func_fast
# expect: budget
/^    pin\("out_ready"\) \{$/,/^    \}$/{
  /hold_rising/,/^      \}$/s/-?[0-9]+\.[0-9]+/2.0/g
}
