# Small picture of the final layout for the README (doc/layout_small.png),
# drawn by OpenROAD and shrunk by ImageMagick:
#   FINAL_ODB=build/flow/final.odb QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

read_db $::env(FINAL_ODB)

# The M8 and M9 straps cover the whole block and the routing hides the
# cells, so no wire is drawn. Cells are drawn only when they are a few
# pixels wide, so the picture is made at 0.1 um a pixel and shrunk.
set full build/layout_full.png
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution 0.1 $full
} false
exec convert $full -resize 640x -colors 32 -strip doc/layout_small.png
file delete $full
