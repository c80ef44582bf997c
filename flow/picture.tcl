read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set stage 6_detail
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $::env(RESULTS)/$stage.def
file mkdir $::env(RESULTS)/reports

# cells, macros and pins
# Below about 1200 pixels across, the cells are too small to be drawn.
save_image -width 1200 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(RESULTS)/reports/$stage.png

# the grid over the placement
# At a coarser scale than 0.1 um a pixel the straps are not drawn.
save_image -resolution 0.1 \
  -display_option {Nets/Signal false} \
  $::env(RESULTS)/reports/${stage}_grid.png
