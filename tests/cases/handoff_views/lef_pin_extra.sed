# A pin that the layout does not have.
# view: lef
# expect: extra_pin
/^  END sync_in$/a\
  PIN spare_in\
    DIRECTION INPUT ;\
    USE SIGNAL ;\
    PORT\
      LAYER Metal2 ;\
        RECT  1160.66 0 1160.86 0.72 ;\
    END\
  END spare_in
