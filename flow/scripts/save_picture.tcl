# Layout picture of a placed database

# save_image draws without a window, so the display options go with it. At
# 0.25 um a pixel the slice is about 930 pixels wide.
read_db $::env(XCHG_DB)
save_image -resolution 0.25 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(XCHG_PICTURE)
