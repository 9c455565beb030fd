# sync_in shifted by 2 um along the south edge.
# view: lef
# expect: pin_position
/^  PIN sync_in$/,/^  END sync_in$/s/RECT  1131\.26 0 1131\.46 0\.72 ;/RECT  1133.26 0 1133.46 0.72 ;/
