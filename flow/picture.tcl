# Picture of the placed block for the run records, supply nets hidden

read_db $::env(PICTURE_ODB)

# At a quarter micron a pixel the cells still show. At coarser scales the viewer leaves them out.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_PNG)]
