# Tile sorter top: pictures of a placed DEF (openroad, offscreen)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slice_views build/bin_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
read_lef $slice_views/bin_slice.lef
read_def $::env(TOP_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 900.0}]
set image [file rootname $::env(TOP_IMAGE)]

# Cells and pins without the supply wiring
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $image.png

# Spine close up, west end (display options stay set from one picture to the next)
set spine [expr {$height / 2.0}]
save_image -area [list 0 [expr {$spine - 20}] 120 [expr {$spine + 20}]] -resolution 0.06 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  ${image}_west.png

# Mesh and stacks
save_image -resolution $resolution \
  -display_option {Nets/Signal false} -display_option {Instances/StdCells/* false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  ${image}_mesh.png
