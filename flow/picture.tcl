# Layout pictures

set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the grid, then the cells without it
set picture $::env(PICTURE)
set resolution $::env(PICTURE_RESOLUTION)
save_image -resolution $resolution $picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
save_image -resolution $resolution [file rootname $picture]_cells.png
