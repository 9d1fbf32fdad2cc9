# Layout picture of the final nhr database, for runs/

set final_odb build/nhr/final/nhr_final.odb
set out_dir build/nhr/final
if {[info exists ::env(FINAL_ODB)]} {
  set final_odb $::env(FINAL_ODB)
  set out_dir [file dirname $final_odb]
}
read_db $final_odb

# Drawn headless on Qt's offscreen platform. The layout picture shows the
# macros, the cell density as a heat map and the clock nets, with the
# supply grid, fill and signal wires hidden, since they cover the rest.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 500 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} true} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Instances/Pins} false} \
  $out_dir/nhr_layout.png

