# ROUTED PICTURE
# Supply straps are hidden so that the signal routing and the macros show.
read_db $::env(FINAL_ODB)
# (This viewer has no Misc/Fills control: GUI-0013 in TR11.)
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(ROUTED_PNG)
