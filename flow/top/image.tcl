set stage $::env(IMAGE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# LAYOUT PICTURES
# The whole die with its power grid, then the spine's cells alone at a scale
# where single cells show.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution 4.0 $::env(REPORTS_DIR)/$stage.png
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
save_image -area [list 0 [expr {$middle - 250}] [ord::dbu_to_microns [$die xMax]] [expr {$middle + 250}]] \
  -resolution 1.5 $::env(REPORTS_DIR)/${stage}_cells.png
exit
