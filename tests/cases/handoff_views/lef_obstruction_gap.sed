# The Metal4 obstruction stops 10 um short of the north edge.
# view: lef
# expect: obstruction
/^  OBS$/,/^  END$/{/^    LAYER Metal4 ;$/{n;s/.*/     RECT  0 0 2334.24 1857.32 ;/}}
