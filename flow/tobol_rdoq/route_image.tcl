# Routed layout picture of the top

read_db $::env(INPUT)

# Show the engines, the banks and the wires on M4 to M7
# Cells, fill and the lower layers are left out, because at this scale they
# draw as noise and make a large file.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer {M1 M2 M3 M8 M9 V1 V2 V3 V4 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Save the whole die
# The offscreen window has no size, so the area is given explicitly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width $::env(OUTPUT)
puts "image: wrote $::env(OUTPUT)"
exit
