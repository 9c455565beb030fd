# An ingress pin moved from the west edge to the south edge, on its own layer.
# view: lef
# expect: pin_side
/^  PIN in_data\[5\]$/,/^  END in_data\[5\]$/s/RECT .*/RECT  900 0 900.2 0.72 ;/
