# Layout picture

# Run in openroad with QT_QPA_PLATFORM=offscreen:
#   openroad -exit scripts/layout_picture.tcl   (DEF, IMAGE and LEFS from the environment)
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.5}] $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
