# sync_in left out of the abstract.
# view: lef
# expect: missing_pin
/^  PIN sync_in$/,/^  END sync_in$/d
