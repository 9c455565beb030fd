# An ingress pin drawn as a polygon, which the pin table does not read.
# expect: unparsed PINS entry at '+ POLYGON'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2334240 1867320 ) ;
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + POLYGON Metal3 ( 0 777740 ) ( 720 777740 ) ( 720 777940 ) ( 0 777940 )
        + FIXED ( 0 0 ) N ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 779520 ) N ;
END PINS
END DESIGN
