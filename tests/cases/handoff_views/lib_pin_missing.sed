# sync_in left out of the slow model.
# view: func_slow
# expect: pins
/^    pin\("sync_in"\) \{$/,/^    \}$/d
