# Pictures of the routed wcu: the layout, the clock nets, the cells alone and the global-route congestion

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(PICTURE_ODB)
set folder $::env(PICTURE_DIR)
file mkdir $folder

# The congestion map needs the global router's grid, so the guides of
# groute.odb are routed again here, with the stage's layer settings.
if {$::env(PICTURE_KIND) eq "congestion"} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  global_route -allow_congestion
  set pictures [string map [list FOLDER $folder] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 500 FOLDER/congestion.png
  }]
} else {
  set pictures [string map [list FOLDER $folder] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 500 FOLDER/layout.png
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    save_image -width 500 FOLDER/clock.png
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 500 FOLDER/floorplan.png
  }]
}
gui::show $pictures false
