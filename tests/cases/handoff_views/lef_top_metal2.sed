# An obstruction on TopMetal2, where the chip routes over the block.
# view: lef
# expect: top_metal2
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  0 0 100 100 ;
