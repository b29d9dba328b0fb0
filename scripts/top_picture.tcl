# Top layout picture

# Read the layout
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Write a small picture of the whole die, without the supply grid, which
# would cover the partitions and the bands
set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/Metal5} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
