# One VDD strap missing from the supply pin.
# view: lef
# expect: supply
/^  PIN VDD$/,/^  END VDD$/{/RECT  1186\.16 26\.24 /d}
