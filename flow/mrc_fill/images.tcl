set stage $::env(IMAGE_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

proc save_fill_images {} {
  # The congestion map is filled by the router only while the GUI is up, so the placed design
  # is routed again here.
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30

  set prefix $::env(IMAGE_PREFIX)
  set resolution 2.0            ;# um per pixel
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # LAYOUT
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution ${prefix}_layout.png

  # CONGESTION MAP
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $resolution ${prefix}_congestion.png
}

gui::show save_fill_images false
