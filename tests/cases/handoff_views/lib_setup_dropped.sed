# The setup arc of one ingress data bit left out of the slow model.
# view: func_slow
# expect: arcs
/^    pin\("in_data\[3\]"\) \{$/,/^    \}$/{
  /^      timing\(\) \{$/{
    N
    N
    /setup_rising/{
      :group
      N
      /\n      \}$/d
      b group
    }
  }
}
