foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Taps and the rails would hide the cells, so only the cells, the pins and the
# supply straps of the listed layers are drawn.
set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    foreach layer $::env(PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
    }
    # named nets alone, over the cells, with every other wire left out
    if {[info exists ::env(PICTURE_HIGHLIGHT_NETS)]} {
        gui::set_display_controls "Nets/*" visible false
        foreach pattern $::env(PICTURE_HIGHLIGHT_NETS) {
            select -type Net -name $pattern -highlight 1
        }
    }
    # a window of the die in um, or the whole die
    if {[info exists ::env(PICTURE_AREA)]} {
        save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    } else {
        save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    }
}
gui::show $draw false
