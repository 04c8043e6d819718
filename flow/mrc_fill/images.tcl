set stage $::env(IMAGE_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

proc save_fill_image {} {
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
  gui::set_display_controls "Instances/Physical/*" visible false

  # LAYOUT WITH WIRES
  if {$::env(IMAGE_KIND) eq "layout"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }

  # CONGESTION MAP
  # The congestion map is filled by the router only while the GUI is up, so the design is routed
  # again here with the flow's own routing setup.
  if {$::env(IMAGE_KIND) eq "congestion"} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -congestion_iterations 30
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
  save_image -resolution $resolution $::env(IMAGE_FILE)
}

gui::show save_fill_image false
