# A final DEF whose die is 10 um taller than the abstract's SIZE.
# expect: DIEAREA 2281.92 x 1835.74 um differs from the SIZE 2281.92 x 1825.74 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2281920 1835740 ) ;
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 757260 ) N ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 758940 ) N ;
END PINS
END DESIGN
