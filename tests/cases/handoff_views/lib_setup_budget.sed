# A setup time of 5 ns on sync_in, so that it misses its 4 ns budget on the 8.333 ns clock.
# view: func_slow
# expect: budget
/^    pin\("sync_in"\) \{$/,/^    \}$/{
  /setup_rising/,/^      \}$/s/-?[0-9]+\.[0-9]+/5.0/g
}
