VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - clkbuf_0 sg13g2_buf_8 + PLACED ( 10080 10080 ) N ;
    - r_q sg13g2_dfrbp_1 + PLACED ( 60000 10080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 10080 0 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 10080 0 ) ( * 10080 ) ;
    - clknet_0 ( clkbuf_0 X ) ( r_q CLK ) + USE CLOCK
      + ROUTED Metal3 ( 10560 10080 ) ( 60000 * ) Via2_YX ;
END NETS
END DESIGN
