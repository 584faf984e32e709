# PICTURE OF A PLACED OR ROUTED DATABASE
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(PICTURE_DB)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
