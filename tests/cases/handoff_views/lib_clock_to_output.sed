# A clock-to-output of 25 ns on out_valid, past its 14 ns budget on the 33.332 ns clock.
# view: func_slow
# expect: budget
/^    pin\("out_valid"\) \{$/,/^    \}$/{
  /cell_(rise|fall)/,/^        \}$/s/[0-9]+\.[0-9]+/25.0/g
}
