# The abstract 3 um taller than the die.
# view: lef
# expect: size
s/^  SIZE 2334\.24 BY 1867\.32 ;$/  SIZE 2334.24 BY 1870.32 ;/
