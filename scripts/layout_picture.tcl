# Writes the layout picture of runs/layout.png from a database:
#   ODB=<database> PNG=<picture> QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
#   convert <picture> -resize 480x480 -colors 16 -strip runs/layout.png
# The power grid and the layers above M7 are hidden, so that cells, macros and signal wires show.
read_db $::env(ODB)
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; gui::set_display_controls {Layers/M8} visible false; gui::set_display_controls {Layers/M9} visible false; gui::set_display_controls {Layers/V8} visible false; gui::set_display_controls {Layers/V7} visible false; gui::set_display_controls {Misc/Instances/names} visible false; save_image -resolution 0.25 $::env(PNG); exit" false
