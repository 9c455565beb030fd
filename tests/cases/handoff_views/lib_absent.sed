# No fast model at all.
# view: func_fast
# file: absent
# expect: unparsed
