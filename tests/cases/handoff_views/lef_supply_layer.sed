# The VSS pin written on Metal5.
# view: lef
# expect: supply
/^  PIN VSS$/,/^  END VSS$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
