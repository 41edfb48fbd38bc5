# Pictures of a layout: a placed DEF with its density maps, or a routed one
source [file dirname [file normalize [info script]]]/settings.tcl
set platform $::env(PLATFORM_DIR)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $filter_master $merge_master] {
  read_lef $platform/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]

# The supply wiring is taken out of this session, which writes nothing back, or its rails cover the cells.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {!$routed} {
  save_image -width 800 $image
  save_image -resolution 0.2 -display_option {{Heat Maps/Placement Density} true} [file rootname $image]_density.png
  save_image -resolution 0.2 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    [file rootname $image]_rudy.png
} else {
  # routed layout, small enough for the README
  save_image -width 400 $image
}
