# The abstract 3 um taller than the die.
# view: lef
# expect: size
s/^  SIZE 2281\.92 BY 1825\.74 ;$/  SIZE 2281.92 BY 1828.74 ;/
