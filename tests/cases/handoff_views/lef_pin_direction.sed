# out_valid written as an input.
# view: lef
# expect: pin_direction
/^  PIN out_valid$/,/^  END out_valid$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
