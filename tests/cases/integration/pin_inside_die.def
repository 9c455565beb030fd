# An ingress pin placed in the middle of the die, on no edge.
# expect: pin in_valid can't be placed on a side, it reaches no edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2334240 1867320 ) ;
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1167120 933660 ) N ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 779520 ) N ;
END PINS
END DESIGN
