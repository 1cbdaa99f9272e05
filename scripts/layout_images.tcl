# Layout pictures

puts "Reading $::env(LAYOUT_DEF_FILE)"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF_FILE)

set directory $::env(IMAGE_DIR)
# Draw at 0.1 um a pixel unless the caller asks for a smaller picture
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# Draw the placement without the supply straps
set no_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution $resolution {*}$no_supply $directory/placement.png
puts "Wrote $directory/placement.png"

# Draw the cell density
save_image -resolution $resolution {*}$no_supply \
  -display_option {{Heat Maps/Placement Density} true} $directory/density.png
puts "Wrote $directory/density.png"

# Draw the estimated routing congestion
save_image -resolution $resolution {*}$no_supply \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $directory/congestion.png
puts "Wrote $directory/congestion.png"

# Draw the power grid over the placement
save_image -resolution $resolution -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $directory/power_grid.png
puts "Wrote $directory/power_grid.png"
