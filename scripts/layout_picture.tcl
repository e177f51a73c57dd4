# LAYOUT PICTURE
# Renders a level's database with the supply nets hidden, for the pictures in runs/. DB names the
# database, PNG the picture and RESOLUTION the um per pixel. The database holds the technology and
# the masters, so nothing else is read.
read_db $::env(DB)
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PNG)
