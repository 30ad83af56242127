# Layout picture of the routed top

# Drawn at 0.5 um a pixel like the placed picture, with the signal wires on
# and the supply mesh off, so the slices' link wires across S1 and the top
# region's routing show.
read_db $::env(XCHG_DB)
save_image -resolution 0.5 \
  -display_option {Nets/Signal true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(XCHG_PICTURE)
