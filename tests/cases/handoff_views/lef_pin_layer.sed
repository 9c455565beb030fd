# An ingress pin moved from Metal3 to Metal4 in place.
# view: lef
# expect: pin_layer
/^  PIN in_data\[5\]$/,/^  END in_data\[5\]$/s/^      LAYER Metal3 ;$/      LAYER Metal4 ;/
