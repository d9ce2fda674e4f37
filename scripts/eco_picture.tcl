foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The ECO's cells stand out against the placement, with no wires drawn.
set file [open $::env(PICTURE_CELLS)]
set cells [split [string trim [read $file]] \n]
close $file
set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $cells {
        select -type Inst -name $name -highlight 0
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $draw false
