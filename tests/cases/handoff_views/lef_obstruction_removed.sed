# The Metal3 obstruction left out.
# view: lef
# expect: obstruction
/^  OBS$/,/^  END$/{/^    LAYER Metal3 ;$/,+1d}
