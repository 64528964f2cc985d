read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# display controls exist only once the viewer is up
gui::show {
    gui::set_display_controls "*" visible true
    foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Tracks/*" "Heat Maps/*"
        "Misc/Instances/Names" "Misc/Instances/Pin Names" "Misc/Gcell grid" "Misc/Manufacturing grid"
        "Misc/Access points" "Misc/Module view" "Misc/Detailed view"} {
        gui::set_display_controls $control visible false
    }
    gui::fit
    save_image -width 900 [file normalize $::env(PICTURE)]
} false
