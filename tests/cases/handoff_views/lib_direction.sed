# in_valid written as an output.
# view: func_fast
# expect: pins
/^    pin\("in_valid"\) \{$/,/^    \}$/s/direction : input;/direction : output;/
