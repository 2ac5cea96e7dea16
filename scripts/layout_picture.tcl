# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "Picture: read $::env(PICTURE_DEF)"

# Show cells, memories, pins, blockages and fences
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Show the estimated routing demand instead of the wires, when asked
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
  puts "Picture: heat map $::env(PICTURE_HEATMAP)"
}

# Highlight the instances that match each pattern of PICTURE_HIGHLIGHT, one color a pattern
# Wires and fill are hidden then, so that the cells stand out.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set group 0
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    puts "Picture: $pattern in highlight group $group"
    incr group 3
  }
  gui::clear_selections
}

# Save the die at 1,600 pixels across, or at PICTURE_WIDTH
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width $::env(PICTURE_FILE)
puts "Picture: saved $::env(PICTURE_FILE)"
