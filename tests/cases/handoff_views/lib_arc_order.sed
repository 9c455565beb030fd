# Early clock-to-output times of out_valid later than its late ones.
# view: func_slow
# expect: arc_order
/^    pin\("out_valid"\) \{$/,/^    \}$/{
  /sdf_cond/,/^      \}$/s/[0-9]+\.[0-9]+/9.0/g
}
