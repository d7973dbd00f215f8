# ------------------------------------------------------------------
# image.tcl: placement picture with the clock nets highlighted
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" || [string match egeria_* [$net getName]] } {
    lappend clock_nets [$net getName]
  }
}
if { ![llength $clock_nets] } {
  error "no clock nets found in 6_final.odb"
}
set ::image_path $::env(TOP_OUT)/mc_chip.png
set ::image_nets $clock_nets
file mkdir $::env(TOP_OUT)

gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Blockages/*" visible true
  foreach name $::image_nets {
    select -type Net -name $name -highlight 0
  }
  save_image -width 1000 $::image_path
} false
