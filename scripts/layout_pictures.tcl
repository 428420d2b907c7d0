# Pictures of a layout database: the whole layout, and the clock buffers and clock wires alone,
# as the report stage draws them.
# DB=<database> PNG=<path without .png> QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_pictures.tcl
read_db $::env(DB)
save_image -width 1200 $::env(PNG).png
save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/StdCells/Combinational false} \
  -display_option {Instances/StdCells/Sequential false} $::env(PNG)_clock.png
