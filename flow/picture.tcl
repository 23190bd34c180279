# Picture of a placed layout from its DEF, cells and macros without wires

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Wires are hidden unless PICTURE_LAYERS names the layers to show.
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
    set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer ni $shown} {
        lappend options -display_option [list Layers/$layer false]
    }
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
