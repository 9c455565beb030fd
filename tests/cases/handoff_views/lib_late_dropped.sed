# The late clock-to-output group of out_valid left out of the fast model, so that its early one
# would stand for both.
# view: func_fast
# expect: arcs
/^    pin\("out_valid"\) \{$/,/^    \}$/{
  /^      timing\(\) \{$/{
    N
    N
    N
    /rising_edge;\n +cell_rise/{
      :group
      N
      /\n      \}$/d
      b group
    }
  }
}
