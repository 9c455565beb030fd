# sync_in shifted by 2 um along the south edge.
# view: lef
# expect: pin_position
/^  PIN sync_in$/,/^  END sync_in$/s/RECT  1157\.66 0 1157\.86 0\.72 ;/RECT  1159.66 0 1159.86 0.72 ;/
