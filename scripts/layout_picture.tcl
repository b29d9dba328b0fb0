# Layout picture

# Run in openroad with QT_QPA_PLATFORM=offscreen, with DEF, IMAGE and the
# LEF variables of the make file in the environment
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros, pins and the grid, without the signal wires
save_image -width 400 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
