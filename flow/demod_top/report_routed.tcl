# ROUTED PICTURE
# Supply straps are hidden so that the signal routing and the macros show.
read_db $::env(FINAL_ODB)
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Fills false} $::env(ROUTED_PNG)
