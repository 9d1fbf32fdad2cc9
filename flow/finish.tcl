# Final database, DEF and layout picture of nhr

source flow/common.tcl

read_db build/nhr/route/nhr_route.odb
set out_dir build/nhr/final
file mkdir $out_dir

write_db $out_dir/nhr_final.odb
write_def $out_dir/nhr_final.def

# Picture
# Drawn headless on Qt's offscreen platform, without the supply nets and
# fill, which would cover the signal wires. At 400 pixels wide it stays
# under 200 kB.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 400 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Instances/Pins} false} \
  $out_dir/nhr_final.png
