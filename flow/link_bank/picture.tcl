read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The whole die must be named: the default view is too large to write.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]

# macros, regions and the density of the cells, without the grid
# Single cells are too small to be drawn at this size.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 800 $::env(PICTURE)

# Estimated routing congestion (RUDY: the wire that each net's box asks for), drawn by the
# open tools. The flow's figures come from the layout tool's global router, whose routes
# the DEF does not carry. Blocks show hot, as their layers are taken.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 800 $::env(CONGESTION_PICTURE)
