# An attribute that the check does not read.
# view: func_fast
# expect: unparsed
/^    pin\("in_valid"\) \{$/a\
      fanout_load : 1.0;
