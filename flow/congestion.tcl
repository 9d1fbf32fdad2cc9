# Congestion picture of nhr: the router's estimate (RUDY) over the global route database

read_db build/nhr/route/nhr_global_route.odb

# Drawn headless on Qt's offscreen platform, with the nets hidden so that
# only the heat map and the macros show.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 300 \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  -display_option {{Nets/*} false} \
  build/nhr/route/nhr_congestion.png
